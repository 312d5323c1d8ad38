// Register stage between a tile's local port and its core cluster.
// Toward the cluster every signal is registered once. Toward the tile the stage is a receiver of its own
// on the normal VC: a 2-entry holding buffer and its own count of the tile's normal credits let it grant
// the cluster 6 normal credits, so the cluster can send one flit per cycle through the longer loop.
// Escape flits and escape credits pass through registered. Both sides see one ready view, which drops
// when either side drops and stays low for at least READY_HOLD cycles. A register toward one side is
// loaded only while that side's direction is up, so nothing leaves toward a side whose direction is down.
module local_stage #(
  parameter int READY_HOLD = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // cluster port
  input  logic        cluster_in_valid,
  input  logic        cluster_in_vc,
  input  logic [47:0] cluster_in_flit,
  output logic [1:0]  cluster_in_credit,
  output logic        cluster_out_valid,
  output logic        cluster_out_vc,
  output logic [47:0] cluster_out_flit,
  input  logic [1:0]  cluster_out_credit,
  output logic        cluster_ready,
  input  logic        cluster_peer_ready,

  // tile port
  input  logic        tile_in_valid,
  input  logic        tile_in_vc,
  input  logic [47:0] tile_in_flit,
  output logic [1:0]  tile_in_credit,
  output logic        tile_out_valid,
  output logic        tile_out_vc,
  output logic [47:0] tile_out_flit,
  input  logic [1:0]  tile_out_credit,
  output logic        tile_ready,
  input  logic        tile_peer_ready
);

  localparam logic [3:0] HOLD_LOAD = 4'(READY_HOLD - 1);
  localparam logic [3:0] HOLDING_SLOTS = 4'd2;

  // Ready view
  // A drop reloads the hold count as the view falls, and the view may rise again only once the count has
  // run out, so it stays low for at least READY_HOLD cycles.
  logic       both_ready;
  logic [3:0] hold_count_q;
  logic       port_ready_q;

  assign both_ready = tile_peer_ready & cluster_peer_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count_q <= HOLD_LOAD;
      port_ready_q <= 1'b0;
    end else begin
      if (port_ready_q && !both_ready) begin
        hold_count_q <= HOLD_LOAD;
      end else if (hold_count_q != 4'd0) begin
        hold_count_q <= hold_count_q - 4'd1;
      end
      port_ready_q <= both_ready && (hold_count_q == 4'd0);
    end
  end

  assign cluster_ready = port_ready_q;
  assign tile_ready = port_ready_q;

  logic cluster_up;
  logic tile_up;

  assign cluster_up = port_ready_q & cluster_peer_ready;
  assign tile_up = port_ready_q & tile_peer_ready;

  // Cluster to tile
  logic       accept_normal;
  logic       accept_escape;
  logic [1:0] held_count_q;
  logic       head_q;
  logic       tail_q;
  logic [3:0] tile_credit_q;
  logic       normal_free;
  logic       send_held;
  logic       send_direct;
  logic       send_normal;
  logic       send_escape;
  logic       push;

  assign accept_normal = cluster_up & cluster_in_valid & ~cluster_in_vc;
  assign accept_escape = cluster_up & cluster_in_valid & cluster_in_vc;

  // An escape flit has no holding entry, so it always takes the output register.
  assign normal_free = tile_up & (tile_credit_q != 4'd0) & ~accept_escape;
  assign send_held = normal_free & (held_count_q != 2'd0);
  assign send_direct = normal_free & (held_count_q == 2'd0) & accept_normal;
  assign send_normal = send_held | send_direct;
  assign send_escape = tile_up & accept_escape;
  assign push = accept_normal & ~send_direct;

  always_ff @(posedge clk) begin
    if (!tile_up) begin
      tile_credit_q <= '0;
    end else begin
      tile_credit_q <= tile_credit_q + 4'(tile_out_credit[0]) - 4'(send_normal);
    end
  end

  // Holding buffer, emptied while the port is down
  logic [47:0] held_flit [2];

  always_ff @(posedge clk) begin
    if (!rst_n || !port_ready_q) begin
      held_count_q <= '0;
      head_q <= 1'b0;
      tail_q <= 1'b0;
    end else begin
      held_count_q <= held_count_q + 2'(push) - 2'(send_held);
      if (push) begin
        tail_q <= ~tail_q;
      end
      if (send_held) begin
        head_q <= ~head_q;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_held
    logic        held_clk;
    logic [47:0] held_flit_q;

    clock_gate u_held_gate (
      .clk         (clk),
      .enable      (push & (tail_q == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_flit_q <= cluster_in_flit;
    end

    assign held_flit[i] = held_flit_q;
  end

  // Normal credits owed to the cluster
  // Free space is the holding buffer plus the tile credits in hand, less what the cluster already holds
  // or has in flight. A tile credit arriving now counts at once, which keeps the cluster's loop at six.
  logic [3:0] outstanding_q;
  logic [3:0] tile_pulse;
  logic [3:0] owed;
  logic       normal_credit_next;
  logic [1:0] cluster_in_credit_q;

  assign tile_pulse = 4'(tile_up & tile_out_credit[0]);
  assign owed = HOLDING_SLOTS + tile_credit_q + tile_pulse - 4'(held_count_q) - outstanding_q;
  assign normal_credit_next = cluster_up & (owed != 4'd0);

  always_ff @(posedge clk) begin
    if (!cluster_up) begin
      outstanding_q <= '0;
    end else begin
      outstanding_q <= outstanding_q + 4'(normal_credit_next) - 4'(accept_normal);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cluster_in_credit_q <= '0;
    end else begin
      cluster_in_credit_q <= {cluster_up & tile_out_credit[1], normal_credit_next};
    end
  end

  assign cluster_in_credit = cluster_in_credit_q;

  // Output register toward the tile
  logic        tile_load_clk;
  logic        tile_out_valid_q;
  logic        tile_out_vc_q;
  logic [47:0] tile_out_flit_q;

  clock_gate u_tile_load_gate (
    .clk         (clk),
    .enable      (send_normal | send_escape | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (tile_load_clk)
  );

  always_ff @(posedge tile_load_clk) begin
    if (!rst_n) begin
      tile_out_vc_q <= 1'b0;
      tile_out_flit_q <= '0;
    end else begin
      tile_out_vc_q <= send_escape;
      tile_out_flit_q <= send_held ? held_flit[head_q] : cluster_in_flit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_out_valid_q <= 1'b0;
    end else begin
      tile_out_valid_q <= send_normal | send_escape;
    end
  end

  assign tile_out_valid = tile_out_valid_q;
  assign tile_out_vc = tile_out_vc_q;
  assign tile_out_flit = tile_out_flit_q;

  // Tile to cluster
  // What the tile sends while the cluster's direction is down is dropped, and the cluster's credits
  // pass to the tile only while the tile's direction is up.
  logic        cluster_load_clk;
  logic        cluster_out_valid_q;
  logic        cluster_out_vc_q;
  logic [47:0] cluster_out_flit_q;
  logic [1:0]  tile_in_credit_q;

  logic cluster_send;

  assign cluster_send = cluster_up & tile_in_valid;

  clock_gate u_cluster_load_gate (
    .clk         (clk),
    .enable      (cluster_send | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (cluster_load_clk)
  );

  always_ff @(posedge cluster_load_clk) begin
    if (!rst_n) begin
      cluster_out_vc_q <= 1'b0;
      cluster_out_flit_q <= '0;
    end else begin
      cluster_out_vc_q <= tile_in_vc;
      cluster_out_flit_q <= tile_in_flit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cluster_out_valid_q <= 1'b0;
      tile_in_credit_q <= '0;
    end else begin
      cluster_out_valid_q <= cluster_send;
      tile_in_credit_q <= {2{tile_up}} & cluster_out_credit;
    end
  end

  assign cluster_out_valid = cluster_out_valid_q;
  assign cluster_out_vc = cluster_out_vc_q;
  assign cluster_out_flit = cluster_out_flit_q;
  assign tile_in_credit = tile_in_credit_q;

endmodule
