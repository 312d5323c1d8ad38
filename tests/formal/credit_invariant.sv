// Credit and buffer invariants of one VC of a mesh link, from the sender's counter to the receiver's owed count
module credit_invariant #(
  parameter int DEPTH = 4
) (
  input logic                     checking,
  input logic                     link_up_q,
  input logic [DEPTH-1:0]         valid_q,
  input logic [$clog2(DEPTH)-1:0] read_q,
  input logic [$clog2(DEPTH)-1:0] write_q,
  input logic                     head_busy,
  input logic [2:0]               owed_q,
  input logic                     credit_q,
  input logic [3:0]               sender_count,
  input logic                     sender_available,
  input logic                     in_flight
);

  localparam int PTR = $clog2(DEPTH);

  logic [2:0] occupied;

  always_comb begin
    occupied = '0;
    for (int k = 0; k < DEPTH; k++)
      occupied += {2'b0, valid_q[k]};
  end

  // Buffer: the valid entries run from the read pointer to the write pointer
  always_comb begin
    if (checking) begin
      assert (write_q == PTR'(read_q + PTR'(occupied)));
      for (int k = 0; k < DEPTH; k++)
        assert (valid_q[k] == ({1'b0, PTR'(PTR'(k) - read_q)} < occupied));
      assert (!head_busy || valid_q[read_q]);
    end
  end

  // Credits: every buffer entry is with the sender, on the wire, in the buffer, owed or in a pulse
  always_comb begin
    if (checking) begin
      assert (sender_available == (sender_count != 4'd0));
      assert (owed_q == 3'd0 || credit_q);
      if (link_up_q) begin
        assert (5'(sender_count) + 5'(in_flight) + 5'(occupied) + 5'(owed_q) + 5'(credit_q) == 5'(DEPTH));
      end else begin
        assert (sender_count == 4'd0);
        assert (!in_flight);
        assert (owed_q == 3'd0);
        assert (!credit_q);
      end
    end
  end

endmodule
