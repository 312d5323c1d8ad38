// Miter of the input port and a mutated copy on one mesh link, tile 6's north output into tile 2's north input
module input_credit_miter (
  input logic             clk,
  input logic             rst_n,
  input logic             link_up,

  // sending tile
  input logic [9:0]       send_head_active,
  input logic [9:0][4:0]  send_head_pending,
  input logic [4:0]       send_head_eligible,
  input logic [4:1]       send_normal_available,
  input logic [4:1]       send_escape_available,
  input logic [4:1]       send_port_up,
  input logic [4:0]       send_cfg_request,
  input logic [47:0]      send_flit,

  // receiving tile
  input logic [4:0]       router_id,
  input logic [33:0]      table_entry,
  input logic [1:0]       table_empty,
  input logic             write_hit,
  input logic             refresh_masks,
  input logic             refresh_next,
  input logic [5:0]       write_index,
  input logic [23:0]      write_data,
  input logic [7:0]       threshold_next,
  input logic [9:2]       other_head_active,
  input logic [9:2][4:0]  other_head_pending,
  input logic [4:1]       other_head_eligible,
  input logic [4:1]       other_cfg_request,
  input logic [4:0]       receive_normal_available,
  input logic [4:0]       receive_escape_available,
  input logic [4:1]       receive_port_up
);

  // Start in reset
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // Both tiles leave reset on one edge and count the same ready hold, so the two directions of a mesh
  // link go up and down together, and only while reset is released.
  always_comb begin
    if (first)
      assume (!rst_n);
    assume (!link_up || rst_n);
  end

  // Sending tile
  logic [4:0][9:0] send_grant;
  logic [4:0]      send_grant_valid;
  logic [4:0]      send_grant_vc;
  logic [9:0][4:0] send_remaining;
  logic [9:0]      send_done;
  logic [4:0]      send_cfg_grant;
  logic            normal_available;
  logic            escape_available;
  logic            out_valid;
  logic            out_vc;
  logic [47:0]     out_flit;
  logic [1:0]      credit;

  switch_allocator u_send_allocator (
    .clk              (clk),
    .rst_n            (rst_n),
    .head_active      (send_head_active),
    .head_pending     (send_head_pending),
    .head_eligible    (send_head_eligible),
    .normal_available ({send_normal_available, normal_available}),
    .escape_available ({send_escape_available, escape_available}),
    .port_up          ({send_port_up, link_up}),
    .cfg_request      (send_cfg_request),
    .grant            (send_grant),
    .grant_valid      (send_grant_valid),
    .grant_vc         (send_grant_vc),
    .head_remaining   (send_remaining),
    .head_done        (send_done),
    .cfg_grant        (send_cfg_grant)
  );

  output_port u_output_port (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .link_up          (link_up),
    .grant_valid      (send_grant_valid[0]),
    .grant_vc         (send_grant_vc[0]),
    .grant_flit       (send_flit),
    .out_credit       (credit),
    .out_valid        (out_valid),
    .out_vc           (out_vc),
    .out_flit         (out_flit),
    .normal_available (normal_available),
    .escape_available (escape_available)
  );

  // Receiving tile
  logic [1:0]       head_active;
  logic [1:0][4:0]  head_pending;
  logic             head_eligible;
  logic             cfg_request;
  logic [31:0]      cfg_word;
  logic [1:0][47:0] head_flit;
  logic [1:0][23:0] head_next;
  logic [4:0][9:0]  receive_grant;
  logic [4:0]       receive_grant_valid;
  logic [4:0]       receive_grant_vc;
  logic [9:0][4:0]  head_remaining;
  logic [9:0]       head_done;
  logic [4:0]       cfg_grant;

  input_port u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .link_up        (link_up),
    .router_id      (router_id),
    .in_valid       (out_valid),
    .in_vc          (out_vc),
    .in_flit        (out_flit),
    .in_credit      (credit),
    .table_entry    (table_entry),
    .table_empty    (table_empty),
    .write_hit      (write_hit),
    .refresh_masks  (refresh_masks),
    .refresh_next   (refresh_next),
    .write_index    (write_index),
    .write_data     (write_data),
    .threshold_next (threshold_next),
    .head_active    (head_active),
    .head_pending   (head_pending),
    .head_eligible  (head_eligible),
    .cfg_request    (cfg_request),
    .cfg_word       (cfg_word),
    .head_flit      (head_flit),
    .head_next      (head_next),
    .head_remaining (head_remaining[1:0]),
    .head_done      (head_done[1:0]),
    .cfg_grant      (cfg_grant[0])
  );

  switch_allocator u_receive_allocator (
    .clk              (clk),
    .rst_n            (rst_n),
    .head_active      ({other_head_active, head_active}),
    .head_pending     ({other_head_pending, head_pending}),
    .head_eligible    ({other_head_eligible, head_eligible}),
    .normal_available (receive_normal_available),
    .escape_available (receive_escape_available),
    .port_up          ({receive_port_up, link_up}),
    .cfg_request      ({other_cfg_request, cfg_request}),
    .grant            (receive_grant),
    .grant_valid      (receive_grant_valid),
    .grant_vc         (receive_grant_vc),
    .head_remaining   (head_remaining),
    .head_done        (head_done),
    .cfg_grant        (cfg_grant)
  );

  // Mutated copy
  logic [1:0]       mutant_credit;
  logic [1:0]       mutant_head_active;
  logic [1:0][4:0]  mutant_head_pending;
  logic             mutant_head_eligible;
  logic             mutant_cfg_request;
  logic [31:0]      mutant_cfg_word;
  logic [1:0][47:0] mutant_head_flit;
  logic [1:0][23:0] mutant_head_next;

  input_port_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .link_up        (link_up),
    .router_id      (router_id),
    .in_valid       (out_valid),
    .in_vc          (out_vc),
    .in_flit        (out_flit),
    .in_credit      (mutant_credit),
    .table_entry    (table_entry),
    .table_empty    (table_empty),
    .write_hit      (write_hit),
    .refresh_masks  (refresh_masks),
    .refresh_next   (refresh_next),
    .write_index    (write_index),
    .write_data     (write_data),
    .threshold_next (threshold_next),
    .head_active    (mutant_head_active),
    .head_pending   (mutant_head_pending),
    .head_eligible  (mutant_head_eligible),
    .cfg_request    (mutant_cfg_request),
    .cfg_word       (mutant_cfg_word),
    .head_flit      (mutant_head_flit),
    .head_next      (mutant_head_next),
    .head_remaining (head_remaining[1:0]),
    .head_done      (head_done[1:0]),
    .cfg_grant      (cfg_grant[0])
  );

  // Buffer entries and clock gate latches are not reset, so both copies start from the same contents
  for (genvar k = 0; k < 4; k++) begin : g_normal_start
    always_comb begin
      if (first) begin
        assume (u_mutant.g_vc[0].g_entry[k].flit_q == u_original.g_vc[0].g_entry[k].flit_q);
        assume (u_mutant.g_vc[0].g_entry[k].mask_q == u_original.g_vc[0].g_entry[k].mask_q);
        assume (u_mutant.g_vc[0].g_entry[k].next_q == u_original.g_vc[0].g_entry[k].next_q);
        assume (u_mutant.g_vc[0].g_entry[k].cfg_q == u_original.g_vc[0].g_entry[k].cfg_q);
        assume (u_mutant.g_vc[0].g_entry[k].ahead_q == u_original.g_vc[0].g_entry[k].ahead_q);
        assume (u_mutant.g_vc[0].g_entry[k].u_payload_gate.u_icg.enable_latch
                == u_original.g_vc[0].g_entry[k].u_payload_gate.u_icg.enable_latch);
        assume (u_mutant.g_vc[0].g_entry[k].u_route_gate.u_icg.enable_latch
                == u_original.g_vc[0].g_entry[k].u_route_gate.u_icg.enable_latch);
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_escape_start
    always_comb begin
      if (first) begin
        assume (u_mutant.g_vc[1].g_entry[k].flit_q == u_original.g_vc[1].g_entry[k].flit_q);
        assume (u_mutant.g_vc[1].g_entry[k].mask_q == u_original.g_vc[1].g_entry[k].mask_q);
        assume (u_mutant.g_vc[1].g_entry[k].next_q == u_original.g_vc[1].g_entry[k].next_q);
        assume (u_mutant.g_vc[1].g_entry[k].cfg_q == u_original.g_vc[1].g_entry[k].cfg_q);
        assume (u_mutant.g_vc[1].g_entry[k].ahead_q == u_original.g_vc[1].g_entry[k].ahead_q);
        assume (u_mutant.g_vc[1].g_entry[k].u_payload_gate.u_icg.enable_latch
                == u_original.g_vc[1].g_entry[k].u_payload_gate.u_icg.enable_latch);
        assume (u_mutant.g_vc[1].g_entry[k].u_route_gate.u_icg.enable_latch
                == u_original.g_vc[1].g_entry[k].u_route_gate.u_icg.enable_latch);
      end
    end
  end

  // Every output of the two copies is equal in every cycle after reset
  always_comb begin
    if (!first) begin
      assert (mutant_credit == credit);
      assert (mutant_head_active == head_active);
      assert (mutant_head_pending == head_pending);
      assert (mutant_head_eligible == head_eligible);
      assert (mutant_cfg_request == cfg_request);
      assert (mutant_cfg_word == cfg_word);
      assert (mutant_head_flit == head_flit);
      assert (mutant_head_next == head_next);
    end
  end

`ifdef REACH
  // The normal VC owes its most credits, and a drop meets a dequeue while credits are owed
  always_comb begin
    if (!first) begin
      cover (u_original.link_up_q && u_original.g_vc[0].owed_q == 3'd3);
      cover (u_original.link_up_q && u_original.g_vc[0].owed_q != 3'd0 && u_original.g_vc[0].dequeue
             && u_original.g_vc[0].drop_here);
    end
  end
`endif

`ifndef OUTPUTS_ONLY
  // Strengthening for induction: the link's credits are conserved, so no more than three normal credits
  // are ever owed, and the two copies hold the same state.
  credit_invariant #(
    .DEPTH (4)
  ) u_normal_credit (
    .checking         (!first),
    .link_up_q        (u_original.link_up_q),
    .valid_q          (u_original.g_vc[0].valid_q),
    .read_q           (u_original.g_vc[0].read_q),
    .write_q          (u_original.g_vc[0].write_q),
    .head_busy        (u_original.g_vc[0].head_active_q | u_original.g_vc[0].head_cfg_q),
    .owed_q           (u_original.g_vc[0].owed_q),
    .credit_q         (u_original.g_vc[0].credit_q),
    .sender_count     (u_output_port.count_q[0]),
    .sender_available (u_output_port.available_q[0]),
    .in_flight        (out_valid & ~out_vc)
  );

  credit_invariant #(
    .DEPTH (2)
  ) u_escape_credit (
    .checking         (!first),
    .link_up_q        (u_original.link_up_q),
    .valid_q          (u_original.g_vc[1].valid_q),
    .read_q           (u_original.g_vc[1].read_q),
    .write_q          (u_original.g_vc[1].write_q),
    .head_busy        (u_original.g_vc[1].head_active_q | u_original.g_vc[1].head_cfg_q),
    .owed_q           (u_original.g_vc[1].owed_q),
    .credit_q         (u_original.g_vc[1].credit_q),
    .sender_count     (u_output_port.count_q[1]),
    .sender_available (u_output_port.available_q[1]),
    .in_flight        (out_valid & out_vc)
  );

  always_comb begin
    if (!first) begin
      assert (u_mutant.cfg_pending_q == u_original.cfg_pending_q);
      assert (u_mutant.cfg_order_q == u_original.cfg_order_q);
      assert (u_mutant.cfg_count_q == u_original.cfg_count_q);
      assert (u_mutant.link_up_q == u_original.link_up_q);
      assert (u_mutant.g_vc[0].g_blocked.blocked_q == u_original.g_vc[0].g_blocked.blocked_q);
      assert (u_mutant.g_vc[0].g_blocked.eligible_q == u_original.g_vc[0].g_blocked.eligible_q);
    end
  end

  for (genvar v = 0; v < 2; v++) begin : g_same_vc
    always_comb begin
      if (!first) begin
        assert (u_mutant.g_vc[v].valid_q == u_original.g_vc[v].valid_q);
        assert (u_mutant.g_vc[v].read_q == u_original.g_vc[v].read_q);
        assert (u_mutant.g_vc[v].write_q == u_original.g_vc[v].write_q);
        assert (u_mutant.g_vc[v].head_active_q == u_original.g_vc[v].head_active_q);
        assert (u_mutant.g_vc[v].head_pending_q == u_original.g_vc[v].head_pending_q);
        assert (u_mutant.g_vc[v].head_cfg_q == u_original.g_vc[v].head_cfg_q);
        assert (u_mutant.g_vc[v].owed_q == u_original.g_vc[v].owed_q);
        assert (u_mutant.g_vc[v].credit_q == u_original.g_vc[v].credit_q);
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_same_normal
    always_comb begin
      if (!first) begin
        assert (u_mutant.g_vc[0].g_entry[k].flit_q == u_original.g_vc[0].g_entry[k].flit_q);
        assert (u_mutant.g_vc[0].g_entry[k].mask_q == u_original.g_vc[0].g_entry[k].mask_q);
        assert (u_mutant.g_vc[0].g_entry[k].next_q == u_original.g_vc[0].g_entry[k].next_q);
        assert (u_mutant.g_vc[0].g_entry[k].cfg_q == u_original.g_vc[0].g_entry[k].cfg_q);
        assert (u_mutant.g_vc[0].g_entry[k].ahead_q == u_original.g_vc[0].g_entry[k].ahead_q);
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_same_escape
    always_comb begin
      if (!first) begin
        assert (u_mutant.g_vc[1].g_entry[k].flit_q == u_original.g_vc[1].g_entry[k].flit_q);
        assert (u_mutant.g_vc[1].g_entry[k].mask_q == u_original.g_vc[1].g_entry[k].mask_q);
        assert (u_mutant.g_vc[1].g_entry[k].next_q == u_original.g_vc[1].g_entry[k].next_q);
        assert (u_mutant.g_vc[1].g_entry[k].cfg_q == u_original.g_vc[1].g_entry[k].cfg_q);
        assert (u_mutant.g_vc[1].g_entry[k].ahead_q == u_original.g_vc[1].g_entry[k].ahead_q);
      end
    end
  end
`endif

endmodule
