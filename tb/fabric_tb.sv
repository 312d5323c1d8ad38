`timescale 1ns/1ps

// Self-checking testbench of twite_fabric, with cluster and link-layer models on its twelve ports
module fabric_tb;

  localparam int PORTS = 12;
  localparam int LOCALS = 8;
  localparam int SEQS = 65536;
  localparam int READY_HOLD = 16;
  localparam real LINK_PERIOD_NS = 1.0;
  localparam int SCRIPT_LINES = 8192;
  localparam logic [1:0] QUADRANT = 2'd2;
  localparam string CASES = "tests/cases/";

  // Clocks, resets and straps

  real  clk_period_ns = 1.176;
  logic clk = 1'b0;
  logic link_clk = 1'b0;
  logic rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;
  logic [1:0] quadrant_id = QUADRANT;

  // Port signals, indexed by exit number: local0..7, row0_west, row0_east, row1_west, row1_east

  logic        in_valid   [PORTS];
  logic        in_vc      [PORTS];
  logic [47:0] in_flit    [PORTS];
  logic [1:0]  in_credit  [PORTS];
  logic        out_valid  [PORTS];
  logic        out_vc     [PORTS];
  logic [47:0] out_flit   [PORTS];
  logic [1:0]  out_credit [PORTS];
  logic        ready      [PORTS];
  logic        peer_ready [PORTS];

  twite_fabric dut (
    .clk(clk),
    .rst_n(rst_n),
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .quadrant_id(quadrant_id),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .local0_in_valid(in_valid[0]),
    .local0_in_vc(in_vc[0]),
    .local0_in_flit(in_flit[0]),
    .local0_in_credit(in_credit[0]),
    .local0_out_valid(out_valid[0]),
    .local0_out_vc(out_vc[0]),
    .local0_out_flit(out_flit[0]),
    .local0_out_credit(out_credit[0]),
    .local0_ready(ready[0]),
    .local0_peer_ready(peer_ready[0]),
    .local1_in_valid(in_valid[1]),
    .local1_in_vc(in_vc[1]),
    .local1_in_flit(in_flit[1]),
    .local1_in_credit(in_credit[1]),
    .local1_out_valid(out_valid[1]),
    .local1_out_vc(out_vc[1]),
    .local1_out_flit(out_flit[1]),
    .local1_out_credit(out_credit[1]),
    .local1_ready(ready[1]),
    .local1_peer_ready(peer_ready[1]),
    .local2_in_valid(in_valid[2]),
    .local2_in_vc(in_vc[2]),
    .local2_in_flit(in_flit[2]),
    .local2_in_credit(in_credit[2]),
    .local2_out_valid(out_valid[2]),
    .local2_out_vc(out_vc[2]),
    .local2_out_flit(out_flit[2]),
    .local2_out_credit(out_credit[2]),
    .local2_ready(ready[2]),
    .local2_peer_ready(peer_ready[2]),
    .local3_in_valid(in_valid[3]),
    .local3_in_vc(in_vc[3]),
    .local3_in_flit(in_flit[3]),
    .local3_in_credit(in_credit[3]),
    .local3_out_valid(out_valid[3]),
    .local3_out_vc(out_vc[3]),
    .local3_out_flit(out_flit[3]),
    .local3_out_credit(out_credit[3]),
    .local3_ready(ready[3]),
    .local3_peer_ready(peer_ready[3]),
    .local4_in_valid(in_valid[4]),
    .local4_in_vc(in_vc[4]),
    .local4_in_flit(in_flit[4]),
    .local4_in_credit(in_credit[4]),
    .local4_out_valid(out_valid[4]),
    .local4_out_vc(out_vc[4]),
    .local4_out_flit(out_flit[4]),
    .local4_out_credit(out_credit[4]),
    .local4_ready(ready[4]),
    .local4_peer_ready(peer_ready[4]),
    .local5_in_valid(in_valid[5]),
    .local5_in_vc(in_vc[5]),
    .local5_in_flit(in_flit[5]),
    .local5_in_credit(in_credit[5]),
    .local5_out_valid(out_valid[5]),
    .local5_out_vc(out_vc[5]),
    .local5_out_flit(out_flit[5]),
    .local5_out_credit(out_credit[5]),
    .local5_ready(ready[5]),
    .local5_peer_ready(peer_ready[5]),
    .local6_in_valid(in_valid[6]),
    .local6_in_vc(in_vc[6]),
    .local6_in_flit(in_flit[6]),
    .local6_in_credit(in_credit[6]),
    .local6_out_valid(out_valid[6]),
    .local6_out_vc(out_vc[6]),
    .local6_out_flit(out_flit[6]),
    .local6_out_credit(out_credit[6]),
    .local6_ready(ready[6]),
    .local6_peer_ready(peer_ready[6]),
    .local7_in_valid(in_valid[7]),
    .local7_in_vc(in_vc[7]),
    .local7_in_flit(in_flit[7]),
    .local7_in_credit(in_credit[7]),
    .local7_out_valid(out_valid[7]),
    .local7_out_vc(out_vc[7]),
    .local7_out_flit(out_flit[7]),
    .local7_out_credit(out_credit[7]),
    .local7_ready(ready[7]),
    .local7_peer_ready(peer_ready[7]),
    .row0_west_in_valid(in_valid[8]),
    .row0_west_in_vc(in_vc[8]),
    .row0_west_in_flit(in_flit[8]),
    .row0_west_in_credit(in_credit[8]),
    .row0_west_out_valid(out_valid[8]),
    .row0_west_out_vc(out_vc[8]),
    .row0_west_out_flit(out_flit[8]),
    .row0_west_out_credit(out_credit[8]),
    .row0_west_ready(ready[8]),
    .row0_west_peer_ready(peer_ready[8]),
    .row0_east_in_valid(in_valid[9]),
    .row0_east_in_vc(in_vc[9]),
    .row0_east_in_flit(in_flit[9]),
    .row0_east_in_credit(in_credit[9]),
    .row0_east_out_valid(out_valid[9]),
    .row0_east_out_vc(out_vc[9]),
    .row0_east_out_flit(out_flit[9]),
    .row0_east_out_credit(out_credit[9]),
    .row0_east_ready(ready[9]),
    .row0_east_peer_ready(peer_ready[9]),
    .row1_west_in_valid(in_valid[10]),
    .row1_west_in_vc(in_vc[10]),
    .row1_west_in_flit(in_flit[10]),
    .row1_west_in_credit(in_credit[10]),
    .row1_west_out_valid(out_valid[10]),
    .row1_west_out_vc(out_vc[10]),
    .row1_west_out_flit(out_flit[10]),
    .row1_west_out_credit(out_credit[10]),
    .row1_west_ready(ready[10]),
    .row1_west_peer_ready(peer_ready[10]),
    .row1_east_in_valid(in_valid[11]),
    .row1_east_in_vc(in_vc[11]),
    .row1_east_in_flit(in_flit[11]),
    .row1_east_in_credit(in_credit[11]),
    .row1_east_out_valid(out_valid[11]),
    .row1_east_out_vc(out_vc[11]),
    .row1_east_out_flit(out_flit[11]),
    .row1_east_out_credit(out_credit[11]),
    .row1_east_ready(ready[11]),
    .row1_east_peer_ready(peer_ready[11])
  );

  // Test state

  string  test_name = "virus";
  bit     failed = 1'b0;
  bit     verbose = 1'b0;
  int     seed = 1;
  longint clk_cycles = 0;
  longint link_cycles = 0;
  real    last_progress_ns = 0.0;
  real    limit_ns = 0.0;
  int unsigned random_state = 32'h1234_5678;

  typedef struct packed {
    logic [47:0] flit;
    logic        vc;
    logic [7:0]  gap;
    logic        has_tag;
    logic [15:0] seq;
  } entry_t;

  // Sender models (bench to fabric)
  // Sized to a power of two: Verilator applies push_back to a copy when an out-of-range guard is needed
  typedef entry_t entry_queue_t [$];
  entry_queue_t send_queue [16];
  int     tx_credit [PORTS][2];
  int     credit_grant [PORTS][2];
  int     since_send [PORTS];
  longint sends [PORTS];
  int     first_access [PORTS];
  longint up_since [PORTS];
  int     first_pulse_wait [PORTS];

  // Receiver models (fabric to bench)
  int     rx_cap [PORTS][2];
  int     rx_occ [PORTS][2];
  int     rx_owed [PORTS][2];
  bit     rx_pulse [PORTS][2];
  int     rx_avail [PORTS][2];
  bit     rx_up [PORTS];
  int     drain_pct [PORTS][2];
  longint deliveries [PORTS];
  longint last_delivery_cycle [PORTS];
  longint escape_deliveries = 0;

  // Ready of the bench side, and what the bench sees of the fabric's
  int     hold_low [PORTS];
  bit     force_low [PORTS];
  int     pulse_low [PORTS];
  int     dut_low [PORTS];
  int     bench_low [PORTS];
  bit     up_now [PORTS];
  bit     dut_ready_last [PORTS];
  int     calm [PORTS];
  int     in_reset [PORTS];
  bit     reset_acted [PORTS];
  int     reset_age [PORTS];
  int     since_release [PORTS];
  logic [47:0] last_flit [PORTS];
  logic        last_vc [PORTS];
  int     exempt [PORTS];

  // Traffic generators
  bit         gen_on [PORTS];
  logic [5:0] gen_group [PORTS][2];
  int         gen_escape_every [PORTS];
  bit         gen_escape_only [PORTS];
  int         gen_rate [PORTS];
  int         gen_count [PORTS];
  bit         ghost_on = 1'b0;

  // Tagged flits: [5:0] origin group, [6] VC, [7] sent, [8] must arrive, [21:10] exits excused at sending
  int unsigned seq_next [PORTS];
  bit [31:0]   record [PORTS][SEQS];
  bit [11:0]   seen [PORTS][SEQS];
  bit          lossy [PORTS];
  bit          armed [PORTS];
  bit          went_down [PORTS];
  bit          reup [PORTS];
  bit          dead_exit [PORTS];

  // Expected deliveries: a route per source and group, or a list per exit
  logic [191:0] route_mem [768];
  bit           expect_mode = 1'b0;
  int           expect_count [logic [51:0]];
  int           expect_left = 0;
  int           expect_exit_left [PORTS];
  logic [67:0]  script_mem [SCRIPT_LINES];
  logic [51:0]  expect_mem [SCRIPT_LINES];

  // Exact latency of uncontended cluster-to-cluster flits
  bit          latency_check = 1'b0;
  int unsigned send_cycle [PORTS][SEQS];
  longint      rise_cycle [PORTS];

  // Escape timing: flits that must leave on the escape VC (after an exact latency when above 0), and the
  // least latency of any normal flit that leaves on the escape VC
  int          escape_expect [int];
  int          escape_floor = 0;

  // Escape flits of one source that share their outputs with a stream, and their latency bound
  int          share_source = -1;
  int          share_limit = 0;

  // Flits that a port drop must discard
  bit          must_drop [int];

  // Cluster ready drops: the cycle of the cluster's last fall at a watched local port, -1 once the port is
  // up again, and what crossed the port in between
  bit          drop_watch [PORTS];
  longint      drop_fall [PORTS];
  int          drop_cycles = 0;
  int          drop_flits = 0;
  int          drop_pulses [2];
  longint      escape_pulses [PORTS];

  // Flits sent up to the assertion of a reset, which must never reach a port marked here afterwards
  bit          stale_check [PORTS];
  longint      stale_before = 0;

  // Measurement windows, with the payload changes from each exit's previous flit
  bit     window_on = 1'b0;
  longint window_deliveries [PORTS];
  logic [39:0] window_payload [PORTS];
  int     payload_changes [PORTS][40];
  int     probe_seq = -1;
  longint probe_sent_cycle = 0;
  longint probe_latency = -1;
  logic   probe_vc = 1'b0;

  // Virus window: the flit on each connected tile output in each cycle, found from the ports. An output is
  // numbered 4 x tile + side (north, east, west, local), and a flit key is source x SEQS + sequence. The
  // FIFO order of each link port is sized to a power of two, as send_queue is.
  localparam int OUTPUTS = 32;
  localparam int VIRUS_WINDOW = 2000;
  bit          virus_watch = 1'b0;
  longint      virus_first = 0;
  int          output_flit [OUTPUTS][VIRUS_WINDOW];
  int          fifo_read [int];
  int          fifo_order [16][$];
  longint      clk_rises = 0;
  longint      clk_before_link [4];

  // Virus flits carry a fixed word per source and VC, inverted on odd sequence numbers, so every payload bit
  // toggles from flit to flit. The word holds no sequence number: an exit takes each such flit to be the
  // next one of its source routed there, which holds because a flow on one VC is delivered in order.
  bit          alternating_tags = 1'b0;
  int unsigned in_order_next [PORTS][PORTS];

  // Sustained flits are matched at the exits in the same way. Their payload is a hash of source, VC and
  // sequence number, with source and VC in the top tag bits, all inverted when the hash's top bit is set,
  // so every payload bit changes from flit to flit with probability 1/2.
  bit          random_payloads = 1'b0;

  // Helpers

  function automatic string port_name(int p);
    if (p < LOCALS)
      return $sformatf("local%0d", p);
    case (p)
      8: return "row0_west";
      9: return "row0_east";
      10: return "row1_west";
      default: return "row1_east";
    endcase
  endfunction

  function automatic int port_tile(int p);
    if (p < LOCALS)
      return p;
    case (p)
      8: return 0;
      9: return 3;
      10: return 4;
      default: return 7;
    endcase
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // The calling process stops here: $finish only takes effect at the end of the time step
  task automatic fail(string reason);
    if (!failed)
      $display("BENCH FAIL %s (test %s at %t)", reason, test_name, $realtime);
    failed = 1'b1;
    $finish;
    wait (!failed);
  endtask

  function automatic logic [11:0] tag_check(int source, int vc, int group, int seq);
    logic [31:0] value;
    value = (source << 23) | (vc << 22) | (group << 16) | seq;
    value = value ^ (value >> 12) ^ (value >> 24) ^ 32'hA5C;
    return value[11:0];
  endfunction

  function automatic logic [38:0] alternating_word(int source, int vc);
    logic [33:0] spread;
    spread = 34'h2_9E37_79B9 * 34'(2 * source + vc + 1);
    return {source[3:0], vc[0], spread};
  endfunction

  function automatic logic [34:0] payload_hash(int source, int vc, int seq);
    logic [63:0] value;
    value = 64'h9E37_79B9_7F4A_7C15 * 64'({source[3:0], vc[0], seq[15:0]} + 1);
    value = (value ^ (value >> 33)) * 64'hFF51_AFD7_ED55_8CCD;
    value = (value ^ (value >> 33)) * 64'hC4CE_B9FE_1A85_EC53;
    value = value ^ (value >> 33);
    return value[34:0];
  endfunction

  function automatic logic [47:0] tagged_flit(int source, int group, int vc, int seq);
    logic [38:0] tag;
    logic [34:0] hash;
    logic inv;
    inv = seq[0];
    if (random_payloads) begin
      hash = payload_hash(source, vc, seq);
      inv = hash[34];
      tag = {source[3:0], vc[0], hash[33:0]};
    end else if (alternating_tags)
      tag = alternating_word(source, vc);
    else
      tag = {source[3:0], vc[0], group[5:0], seq[15:0], tag_check(source, vc, group, seq)};
    if (inv)
      tag = ~tag;
    return {group[5:0], inv, inv, inv, tag};
  endfunction

  function automatic bit decode(input logic [47:0] flit, output int source, output int vc,
                                output int group, output int seq);
    logic inv;
    logic [38:0] tag;
    inv = flit[39];
    tag = inv ? ~flit[38:0] : flit[38:0];
    source = int'(tag[38:35]);
    vc = int'(tag[34]);
    group = int'(tag[33:28]);
    seq = int'(tag[27:12]);
    return flit[41:40] == {inv, inv} && seq[0] == inv
           && tag[11:0] == tag_check(source, vc, group, seq);
  endfunction

  // A flit with no sent flit left for its exit gets a sequence number past the last one
  function automatic bit decode_in_order(input logic [47:0] flit, input int exit_port, output int source,
                                         output int vc, output int group, output int seq);
    logic inv;
    logic [38:0] tag;
    logic [15:0] field;
    logic [47:0] sent;
    inv = flit[39];
    tag = inv ? ~flit[38:0] : flit[38:0];
    source = int'(tag[38:35]);
    vc = int'(tag[34]);
    group = 0;
    seq = int'(seq_next[source]);
    if (source >= PORTS || flit[41:40] != {inv, inv} || (!random_payloads && tag != alternating_word(source, vc)))
      return 1'b0;

    for (int q = int'(in_order_next[source][exit_port]); q < int'(seq_next[source]); q++) begin
      field = route_field(source, int'(record[source][q][5:0]), exit_port);
      if (record[source][q][7] && field[15]) begin
        seq = q;
        group = int'(record[source][q][5:0]);
        in_order_next[source][exit_port] = q + 1;
        break;
      end
    end
    if (random_payloads && seq < int'(seq_next[source])) begin
      sent = tagged_flit(source, group, vc, seq);
      return flit[41:0] == sent[41:0];
    end
    return 1'b1;
  endfunction

  function automatic logic [47:0] config_flit(int tile, int op, int index, int data, int group);
    return {group[5:0], 2'b01, QUADRANT, tile[2:0], op[1:0], index[5:0], 3'b000, data[23:0]};
  endfunction

  function automatic logic [15:0] route_field(int source, int group, int exit_port);
    logic [191:0] word;
    word = route_mem[source * 64 + group];
    return word[exit_port * 16 +: 16];
  endfunction

  function automatic bit reset_touches(int p);
    return !rst_n || (p >= LOCALS && !link_rst_n);
  endfunction

  // Virus trace

  function automatic string output_name(int out);
    case (out % 4)
      0: return $sformatf("tile%0d north", out / 4);
      1: return $sformatf("tile%0d east", out / 4);
      2: return $sformatf("tile%0d west", out / 4);
      default: return $sformatf("tile%0d local", out / 4);
    endcase
  endfunction

  // Latest clk cycle whose FIFO count a link port can show in this link cycle. The count passes two
  // synchronizer flops and then loads a register, so this is the last clk edge before the link edge two
  // cycles back.
  function automatic longint synced_clk_cycle();
    return clk_before_link[int'((link_cycles + 2) % 4)];
  endfunction

  // Side by which a flow leaves a tile: along its row, to the other row in its own column, or at its exit
  function automatic int leaving_side(int tile, int last, int exit_port);
    if (tile == last)
      return (exit_port < LOCALS) ? 3 : (exit_port % 2 == 0) ? 2 : 1;
    if (tile / 4 == last / 4)
      return (last > tile) ? 1 : 2;
    return (tile % 4 == last % 4) ? 0 : -1;
  endfunction

  // Tile output at one hop of the way from a source port to an exit, -1 past the exit, -2 for a way that
  // turns
  function automatic int path_output(int source, int exit_port, int hop);
    int tile;
    int last;
    int side;
    tile = port_tile(source);
    last = port_tile(exit_port);
    for (int i = 0; i < hop; i++) begin
      side = leaving_side(tile, last, exit_port);
      if (side < 0)
        return -2;
      if (tile == last)
        return -1;
      tile = (side == 0) ? tile ^ 4 : (side == 1) ? tile + 1 : tile - 1;
    end
    side = leaving_side(tile, last, exit_port);
    return (side < 0) ? -2 : 4 * tile + side;
  endfunction

  task automatic mark_output(int out, longint cycle, int key);
    longint slot;
    slot = cycle - virus_first;
    if (slot < 0 || slot >= VIRUS_WINDOW)
      return;
    if (output_flit[out][slot] != 0 && output_flit[out][slot] != key + 1)
      fail($sformatf("virus: %s carried two flits in cycle %0d", output_name(out), cycle));
    output_flit[out][slot] = key + 1;
  endtask

  // A delivered flit marks every output on its way, two cycles apart, but only if it never waited. It
  // reaches its first output three cycles after a cluster sends it, or two cycles after its bridge reads it
  // from the inbound FIFO, which the credit returned for it at the link port dates. Its last output is
  // dated from the exit in the same way, and the two must agree.
  task automatic trace_flit(int source, int seq, int exit_port, int hops);
    int key;
    longint first;
    longint last;
    key = source * SEQS + seq;
    if (source < LOCALS)
      first = longint'(send_cycle[source][seq]) + 3;
    else if (fifo_read.exists(key))
      first = longint'(fifo_read[key]) + 2;
    else
      fail($sformatf("virus: no FIFO read seen for flit %0d from %s", seq, port_name(source)));
    last = (exit_port < LOCALS) ? clk_cycles - 1 : synced_clk_cycle() - 1;
    if (last != first + 2 * (hops - 1))
      fail($sformatf("virus: flit %0d from %s left its last tile for %s in cycle %0d, %0d expected without a wait",
                     seq, port_name(source), port_name(exit_port), last, first + 2 * (hops - 1)));
    if (path_output(source, exit_port, hops - 1) < 0 || path_output(source, exit_port, hops) != -1)
      fail($sformatf("virus: no traced way of %0d tiles from %s to %s", hops, port_name(source), port_name(exit_port)));
    for (int hop = 0; hop < hops; hop++)
      mark_output(path_output(source, exit_port, hop), first + 2 * hop, key);
  endtask

  // Deliveries

  task automatic deliver(int exit_port, logic vc, logic [47:0] flit);
    int source;
    int tag_vc;
    int group;
    int seq;
    bit has_tag;
    logic [15:0] field;
    logic [51:0] key;

    if (verbose)
      $display("%t deliver %s vc %0d %012h", $realtime, port_name(exit_port), vc, flit);
    deliveries[exit_port]++;
    last_delivery_cycle[exit_port] = clk_cycles;
    last_progress_ns = $realtime;
    if (vc)
      escape_deliveries++;
    if (window_on)
      window_deliveries[exit_port]++;
    if (alternating_tags || random_payloads)
      has_tag = decode_in_order(flit, exit_port, source, tag_vc, group, seq);
    else
      has_tag = decode(flit, source, tag_vc, group, seq);

    if (expect_mode) begin
      key = {exit_port[3:0], flit};
      if (!expect_count.exists(key) || expect_count[key] == 0)
        fail($sformatf("unexpected or repeated flit %012h at %s", flit, port_name(exit_port)));
      expect_count[key]--;
      expect_left--;
      expect_exit_left[exit_port]--;
      if (has_tag && tag_vc == 1 && !vc)
        fail($sformatf("flit %012h injected on the escape VC left %s on the normal VC", flit,
                       port_name(exit_port)));
      return;
    end

    if (!has_tag || source >= PORTS)
      fail($sformatf("corrupted or unknown flit %012h at %s", flit, port_name(exit_port)));
    if (seq >= int'(seq_next[source]) || !record[source][seq][7])
      fail($sformatf("flit %012h at %s was never sent by %s", flit, port_name(exit_port), port_name(source)));
    if (alternating_tags && seq[0] != flit[39])
      fail($sformatf("flit %012h at %s does not alternate with the previous one from %s (flit %0d due)", flit,
                     port_name(exit_port), port_name(source), seq));
    if (record[source][seq][5:0] != group[5:0])
      fail($sformatf("flit %012h at %s does not match what %s sent", flit, port_name(exit_port), port_name(source)));
    if (stale_check[exit_port] && longint'(send_cycle[source][seq]) <= stale_before)
      fail($sformatf("flit %012h from %s, sent in cycle %0d before the reset of cycle %0d, reached %s after it", flit,
                     port_name(source), send_cycle[source][seq], stale_before, port_name(exit_port)));
    field = route_field(source, group, exit_port);
    if (!field[15])
      fail($sformatf("flit %012h from %s on group %0d misrouted to %s", flit, port_name(source), group,
                     port_name(exit_port)));
    if (flit[47:42] != field[5:0])
      fail($sformatf("flit %012h at %s carries group %0d, expected %0d", flit, port_name(exit_port),
                     flit[47:42], field[5:0]));
    if (tag_vc == 1 && !vc)
      fail($sformatf("flit %012h injected on the escape VC left %s on the normal VC", flit,
                     port_name(exit_port)));
    if (seen[source][seq][exit_port])
      fail($sformatf("repeated delivery of flit %012h from %s at %s", flit, port_name(source),
                     port_name(exit_port)));
    seen[source][seq][exit_port] = 1'b1;
    if (must_drop.exists(source * SEQS + seq))
      fail($sformatf("flit %012h from %s reached %s, but it was held for an output that went down", flit,
                     port_name(source), port_name(exit_port)));
    if (escape_expect.exists(source * SEQS + seq)) begin
      if (!vc)
        fail($sformatf("flit %012h from %s reached %s on the normal VC, the escape VC expected", flit,
                       port_name(source), port_name(exit_port)));
      if (escape_expect[source * SEQS + seq] > 0
          && clk_cycles - longint'(send_cycle[source][seq]) != longint'(escape_expect[source * SEQS + seq]))
        fail($sformatf("flit %012h from %s reached %s on the escape VC after %0d cycles, %0d expected", flit,
                       port_name(source), port_name(exit_port), clk_cycles - longint'(send_cycle[source][seq]),
                       escape_expect[source * SEQS + seq]));
    end
    if (source == share_source && tag_vc == 1
        && clk_cycles - longint'(send_cycle[source][seq]) > longint'(share_limit))
      fail($sformatf("flit %012h from %s reached %s after %0d cycles, at most %0d expected under round robin",
                     flit, port_name(source), port_name(exit_port), clk_cycles - longint'(send_cycle[source][seq]),
                     share_limit));
    if (escape_floor > 0 && tag_vc == 0 && vc
        && clk_cycles - longint'(send_cycle[source][seq]) < longint'(escape_floor))
      fail($sformatf("flit %012h from %s reached %s on the escape VC after %0d cycles, before any head can be eligible",
                     flit, port_name(source), port_name(exit_port), clk_cycles - longint'(send_cycle[source][seq])));
    if (virus_watch)
      trace_flit(source, seq, exit_port, int'(field[11:8]));
    if (source == 0 && seq == probe_seq && probe_latency < 0) begin
      probe_latency = clk_cycles - probe_sent_cycle;
      probe_vc = vc;
    end
    if (latency_check && source < LOCALS && exit_port < LOCALS
        && clk_cycles - longint'(send_cycle[source][seq]) != 2 * longint'(field[11:8]) + 2)
      fail($sformatf("flit %012h from %s reached %s after %0d cycles, %0d expected without contention", flit,
                     port_name(source), port_name(exit_port), clk_cycles - longint'(send_cycle[source][seq]),
                     2 * field[11:8] + 2));
  endtask

  // Tagged traffic

  task automatic push_tagged(int p, int group, int vc, int gap);
    entry_t entry;
    int seq;
    seq = int'(seq_next[p]);
    if (seq >= SEQS)
      fail($sformatf("sequence numbers of %s used up", port_name(p)));
    seq_next[p]++;
    record[p][seq] = {25'b0, vc[0], group[5:0]};
    entry.flit = tagged_flit(p, group, vc, seq);
    entry.vc = vc[0];
    entry.gap = gap[7:0];
    entry.has_tag = 1'b1;
    entry.seq = seq[15:0];
    send_queue[p].push_back(entry);
  endtask

  task automatic push_flit(int p, logic [47:0] flit, logic vc, int gap);
    entry_t entry;
    entry.flit = flit;
    entry.vc = vc;
    entry.gap = gap[7:0];
    entry.has_tag = 1'b0;
    entry.seq = '0;
    send_queue[p].push_back(entry);
  endtask

  task automatic generate_flit(int p);
    int vc;
    if (!gen_on[p] || send_queue[p].size() >= 2)
      return;
    if (gen_rate[p] < 100 && int'(next_random() % 100) >= gen_rate[p])
      return;
    vc = 0;
    if (gen_escape_only[p])
      vc = 1;
    else if (gen_escape_every[p] > 0 && gen_count[p] % gen_escape_every[p] == gen_escape_every[p] - 1)
      vc = 1;
    push_tagged(p, int'(gen_group[p][gen_count[p] & 1]), vc, 0);
    gen_count[p]++;
  endtask

  function automatic bit drain_now(int p, int v);
    if (drain_pct[p][v] >= 100)
      return 1'b1;
    if (drain_pct[p][v] <= 0)
      return 1'b0;
    return int'(next_random() % 100) < drain_pct[p][v];
  endfunction

  // One cycle of one port, at the falling edge of its clock: sample the fabric, check it, drive it

  task automatic port_cycle(int p);
    logic s_ready;
    logic s_valid;
    logic s_vc;
    logic [47:0] s_flit;
    logic [1:0] s_credit;
    bit own_ready;
    bit up;
    bit arrived [2];
    bit sent;
    bit pulse_next;
    bit drop_window;
    int freed;
    entry_t entry;
    int source;
    int seq;

    s_ready = ready[p];
    s_valid = out_valid[p];
    s_vc = out_vc[p];
    s_flit = out_flit[p];
    s_credit = in_credit[p];

    // bench ready
    if (hold_low[p] > 0)
      hold_low[p]--;
    own_ready = hold_low[p] == 0 && !force_low[p] && pulse_low[p] == 0;
    if (pulse_low[p] > 0)
      pulse_low[p]--;
    peer_ready[p] = own_ready;

    dut_low[p] = s_ready ? 0 : dut_low[p] + 1;
    bench_low[p] = own_ready ? 0 : bench_low[p] + 1;
    up = s_ready && own_ready;
    if (up && !up_now[p])
      up_since[p] = (p < LOCALS) ? clk_cycles : link_cycles;
    up_now[p] = up;
    if (first_access[p] == 1 && !up)
      first_access[p] = 2;
    if (first_access[p] == 2 && up)
      first_access[p] = 3;
    if (armed[p] && !up)
      went_down[p] = 1'b1;
    if (armed[p] && went_down[p] && up)
      reup[p] = 1'b1;

    // fabric ready: low in reset and for its hold time, never dropping on its own
    if (reset_touches(p)) begin
      in_reset[p]++;
      exempt[p] = 60;
      calm[p] = 0;
      if (in_reset[p] >= 10)
        reset_acted[p] = 1'b1;
      if (in_reset[p] == 1)
        reset_age[p] = 0;
    end else begin
      in_reset[p] = 0;
      calm[p] = own_ready ? calm[p] + 1 : 0;
    end
    // a pulse shorter than 10 cycles has acted 10 cycles after its assertion
    if (reset_age[p] >= 0)
      reset_age[p]++;
    if (reset_age[p] >= 10)
      reset_acted[p] = 1'b1;
    if (since_release[p] >= 0)
      since_release[p]++;
    if (s_ready && in_reset[p] >= 10)
      fail($sformatf("%s ready is high while its reset is asserted", port_name(p)));
    if (s_ready && since_release[p] >= 0 && since_release[p] <= READY_HOLD)
      fail($sformatf("%s ready rose %0d cycles after its reset ended, at least %0d expected", port_name(p),
                     since_release[p], READY_HOLD));
    if (since_release[p] > READY_HOLD)
      since_release[p] = -1;
    if (s_ready && !dut_ready_last[p])
      rise_cycle[p] = (p < LOCALS) ? clk_cycles : link_cycles;
    if (!s_ready && dut_ready_last[p] && calm[p] > 20 && reset_acted[p])
      fail($sformatf("%s ready fell without a reset or a peer drop", port_name(p)));
    if (!s_ready && calm[p] > 400)
      fail($sformatf("%s ready stays low %0d cycles after every reset ended", port_name(p), calm[p]));
    dut_ready_last[p] = s_ready;

    // a sender holds its flit while valid is low
    if (exempt[p] > 0)
      exempt[p]--;
    else if (!s_valid && (s_flit !== last_flit[p] || s_vc !== last_vc[p]))
      fail($sformatf("%s out_flit or out_vc changed while out_valid was low (%012h to %012h)", port_name(p),
                     last_flit[p], s_flit));
    last_flit[p] = s_flit;
    last_vc[p] = s_vc;

    // cluster drop: from the cycle after the cluster's fall until the port is up again, nothing may cross
    // toward the cluster. This check replaces the looser ones below, which wait 3 cycles after a fall.
    drop_window = drop_watch[p] && !up && drop_fall[p] >= 0;
    if (drop_window) begin
      drop_cycles++;
      if (s_valid) begin
        drop_flits++;
        $display("INFO %s out_valid high in cycle %0d, %0d after its cluster's ready fell", port_name(p),
                 clk_cycles, clk_cycles - drop_fall[p]);
      end
      for (int v = 0; v < 2; v++) begin
        if (s_credit[v]) begin
          drop_pulses[v]++;
          $display("INFO %s in_credit[%0d] high in cycle %0d, %0d after its cluster's ready fell", port_name(p), v,
                   clk_cycles, clk_cycles - drop_fall[p]);
        end
      end
    end
    if (up) begin
      drop_fall[p] = -1;
      escape_pulses[p] += longint'(s_credit[1]);
    end
    if (drop_watch[p] && bench_low[p] == 1)
      drop_fall[p] = clk_cycles;

    // receiver: arrivals against the credits given since the link came up
    out_credit[p] = {rx_pulse[p][1] & own_ready, rx_pulse[p][0] & own_ready};
    arrived[0] = 1'b0;
    arrived[1] = 1'b0;
    if (s_valid) begin
      if (!up) begin
        if ((dut_low[p] >= 3 || bench_low[p] >= 3) && reset_acted[p] && !drop_window)
          fail($sformatf("%s sent a flit while the link was down", port_name(p)));
      end else begin
        if (rx_avail[p][s_vc] <= 0)
          fail($sformatf("%s sent a flit on VC %0d without a credit (overflow of the %s model)", port_name(p),
                         s_vc, p < LOCALS ? "cluster" : "link-layer"));
        rx_avail[p][s_vc]--;
        arrived[s_vc] = 1'b1;
        deliver(p, s_vc, s_flit);
        if (window_on) begin
          for (int b = 0; b < 40; b++)
            if (window_deliveries[p] > 1 && s_flit[b] != window_payload[p][b])
              payload_changes[p][b]++;
          window_payload[p] = s_flit[39:0];
        end
      end
    end
    for (int v = 0; v < 2; v++) begin
      freed = (rx_occ[p][v] > 0 && drain_now(p, v)) ? 1 : 0;
      pulse_next = 1'b0;
      if (!up) begin
        rx_owed[p][v] = 0;
        rx_avail[p][v] = 0;
      end else begin
        if (!rx_up[p])
          rx_owed[p][v] = rx_cap[p][v] - rx_occ[p][v];
        rx_avail[p][v] += int'(rx_pulse[p][v]);
        rx_owed[p][v] += freed;
        pulse_next = rx_owed[p][v] != 0;
        rx_owed[p][v] -= int'(pulse_next);
      end
      rx_occ[p][v] = rx_occ[p][v] - freed + int'(arrived[v]);
      if (rx_occ[p][v] > rx_cap[p][v])
        fail($sformatf("%s model overflowed on VC %0d", port_name(p), v));
      rx_pulse[p][v] = pulse_next;
    end
    rx_up[p] = up;

    // sender: one flit when the link is up and the registered counter allows it
    generate_flit(p);
    sent = 1'b0;
    if (ghost_on && !s_ready) begin
      in_valid[p] = 1'b1;
      in_vc[p] = 1'b0;
      in_flit[p] = config_flit(port_tile(p), 0, 12, 'h210, 12);
    end else if (up && send_queue[p].size() > 0) begin
      entry = send_queue[p][0];
      if (since_send[p] >= int'(entry.gap) && tx_credit[p][entry.vc] > 0) begin
        sent = 1'b1;
        if (verbose)
          $display("%t send %s vc %0d %012h", $realtime, port_name(p), entry.vc, entry.flit);
        in_valid[p] = 1'b1;
        in_vc[p] = entry.vc;
        in_flit[p] = entry.flit;
        tx_credit[p][entry.vc]--;
        void'(send_queue[p].pop_front());
        sends[p]++;
        last_progress_ns = $realtime;
        source = p;
        seq = int'(entry.seq);
        if (entry.has_tag) begin
          record[source][seq][7] = 1'b1;
          record[source][seq][8] = !lossy[p] || reup[p];
          for (int e = 0; e < PORTS; e++)
            record[source][seq][10 + e] = dead_exit[e];
          if (source == 0 && seq == probe_seq)
            probe_sent_cycle = clk_cycles;
          send_cycle[source][seq] = int'(clk_cycles);
        end
        if (virus_watch && p >= LOCALS && !entry.vc)
          fifo_order[p].push_back(entry.has_tag ? source * SEQS + seq : -1);
        if (first_access[p] == 3) begin
          first_access[p] = 0;
          $display("INFO first access at %s %0d cycles after its link came up (first credit after %0d)",
                   port_name(p), ((p < LOCALS) ? clk_cycles : link_cycles) - up_since[p], first_pulse_wait[p]);
        end
      end
    end
    if (!sent && !(ghost_on && !s_ready))
      in_valid[p] = 1'b0;
    since_send[p] = sent ? 0 : since_send[p] + 1;

    // credit counters: pulses at the edge, cleared while down
    for (int v = 0; v < 2; v++) begin
      if (s_credit[v] && (dut_low[p] >= 3 || bench_low[p] >= 3) && reset_acted[p] && !drop_window)
        fail($sformatf("%s returned a credit on VC %0d while the link was down", port_name(p), v));
      if (!up)
        tx_credit[p][v] = 0;
      else
        tx_credit[p][v] += int'(s_credit[v]);
      if (tx_credit[p][v] > 15)
        fail($sformatf("%s granted more than 15 credits on VC %0d", port_name(p), v));
      if (virus_watch && p >= LOCALS && v == 0 && up && s_credit[v]) begin
        if (fifo_order[p].size() == 0)
          fail($sformatf("virus: %s returned a normal credit with no flit in its FIFO", port_name(p)));
        if (fifo_order[p][0] >= 0)
          fifo_read[fifo_order[p][0]] = int'(synced_clk_cycle());
        void'(fifo_order[p].pop_front());
      end
      if (credit_grant[p][v] >= 0 && tx_credit[p][v] > credit_grant[p][v])
        fail($sformatf("%s holds %0d credits on VC %0d, its grant is %0d (credits not conserved)", port_name(p),
                       tx_credit[p][v], v, credit_grant[p][v]));
    end
    if (up && first_access[p] == 3 && first_pulse_wait[p] < 0) begin
      if (tx_credit[p][0] > 0 || tx_credit[p][1] > 0)
        first_pulse_wait[p] = int'(((p < LOCALS) ? clk_cycles : link_cycles) - up_since[p]);
      else if (((p < LOCALS) ? clk_cycles : link_cycles) - up_since[p] > 8)
        fail($sformatf("%s gave no credit within 8 cycles of coming up", port_name(p)));
    end
  endtask

  // Clocks: one process steps both, so that every port of a domain is handled at its falling edge

  initial begin : timeline
    longint now_ps;
    longint next_clk_ps;
    longint next_link_ps;
    longint clk_half_ps;
    longint link_half_ps;
    longint next_ps;
    bit clk_rose;
    real period;

    if ($value$plusargs("period_ns=%f", period))
      clk_period_ns = period;
    clk_half_ps = longint'(clk_period_ns * 500.0 + 0.5);
    link_half_ps = 500;
    now_ps = 0;
    next_clk_ps = clk_half_ps;
    next_link_ps = link_half_ps;
    forever begin
      next_ps = (next_clk_ps < next_link_ps) ? next_clk_ps : next_link_ps;
      #((next_ps - now_ps) / 1000.0);
      now_ps = next_ps;
      clk_rose = 1'b0;
      if (next_clk_ps == now_ps) begin
        clk = !clk;
        next_clk_ps += clk_half_ps;
        clk_rose = clk;
        if (clk)
          clk_rises++;
        if (!clk) begin
          clk_cycles++;
          for (int p = 0; p < LOCALS; p++)
            port_cycle(p);
        end
      end
      if (next_link_ps == now_ps) begin
        link_clk = !link_clk;
        next_link_ps += link_half_ps;
        // a link flop does not yet see a clk edge of the same instant
        if (link_clk)
          clk_before_link[int'((link_cycles + 1) % 4)] = clk_rises - longint'(clk_rose);
        if (!link_clk) begin
          link_cycles++;
          for (int p = LOCALS; p < PORTS; p++)
            port_cycle(p);
        end
      end
      if ($realtime - last_progress_ns > 4000.0 && outstanding())
        fail("watchdog: no flit sent or delivered for 4000 ns with traffic outstanding");
    end
  end

  initial begin : watchdog
    wait (limit_ns > 0.0);
    #(limit_ns);
    fail($sformatf("watchdog: test did not finish within %0.0f ns", limit_ns));
  end

  function automatic bit outstanding();
    for (int p = 0; p < PORTS; p++)
      if (send_queue[p].size() > 0 && !force_low[p])
        return 1'b1;
    return expect_mode && expect_left > 0;
  endfunction

  // Sequencing helpers

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_up(bit [PORTS-1:0] mask, int limit);
    int waited;
    waited = 0;
    forever begin
      bit all_up;
      all_up = 1'b1;
      for (int p = 0; p < PORTS; p++)
        if (mask[p] && !up_now[p])
          all_up = 1'b0;
      if (all_up)
        break;
      if (waited > limit)
        fail($sformatf("ports %03h did not come up within %0d cycles", mask & ~up_mask(), limit));
      @(posedge clk);
      waited++;
    end
  endtask

  function automatic bit [PORTS-1:0] up_mask();
    bit [PORTS-1:0] mask;
    for (int p = 0; p < PORTS; p++)
      mask[p] = up_now[p];
    return mask;
  endfunction

  function automatic bit [PORTS-1:0] live_ports();
    bit [PORTS-1:0] mask;
    for (int p = 0; p < PORTS; p++)
      mask[p] = !force_low[p];
    return mask;
  endfunction

  // Waits until every queue is empty and nothing has moved for quiet_cycles
  task automatic wait_quiet(int quiet_cycles, int limit);
    longint start;
    longint moved;
    longint last_moved;
    longint total;
    start = clk_cycles;
    last_moved = -1;
    moved = clk_cycles;
    forever begin
      bit busy;
      busy = 1'b0;
      total = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (send_queue[p].size() > 0 && !force_low[p])
          busy = 1'b1;
        total += sends[p] + deliveries[p];
      end
      if (total != last_moved) begin
        last_moved = total;
        moved = clk_cycles;
      end
      if (!busy && clk_cycles - moved >= longint'(quiet_cycles))
        break;
      if (clk_cycles - start > longint'(limit))
        fail($sformatf("traffic did not drain within %0d cycles", limit));
      @(posedge clk);
    end
  endtask

  // At rest every sender holds exactly its grant again
  task automatic check_credits_at_rest();
    for (int p = 0; p < PORTS; p++) begin
      if (!up_now[p])
        continue;
      for (int v = 0; v < 2; v++) begin
        if (credit_grant[p][v] < 0) begin
          credit_grant[p][v] = tx_credit[p][v];
          $display("INFO %s grants %0d credits on VC %0d", port_name(p), tx_credit[p][v], v);
          if (tx_credit[p][v] == 0)
            fail($sformatf("%s grants no credit on VC %0d", port_name(p), v));
          if (p < LOCALS && v == 0 && tx_credit[p][v] != 6)
            fail($sformatf("%s grants %0d normal credits, the local stage grants 6", port_name(p), tx_credit[p][v]));
          if (p >= LOCALS && tx_credit[p][v] != ((v == 0) ? 12 : 4))
            fail($sformatf("%s grants %0d credits on VC %0d, the bridge FIFO holds %0d", port_name(p), tx_credit[p][v],
                           v, (v == 0) ? 12 : 4));
        end else if (tx_credit[p][v] != credit_grant[p][v]) begin
          fail($sformatf("%s holds %0d credits on VC %0d at rest, its grant is %0d (credits not conserved)",
                         port_name(p), tx_credit[p][v], v, credit_grant[p][v]));
        end
      end
    end
  endtask

  // A whole clock domain leaves reset in one cycle
  task automatic check_ready_together(bit [PORTS-1:0] mask);
    for (int p = 1; p < PORTS; p++) begin
      if (!mask[p])
        continue;
      for (int q = 0; q < p; q++)
        if (mask[q] && (p < LOCALS) == (q < LOCALS) && rise_cycle[p] != rise_cycle[q])
          fail($sformatf("%s ready rose in cycle %0d, %s in cycle %0d", port_name(p), rise_cycle[p],
                         port_name(q), rise_cycle[q]));
    end
  endtask

  // A data file that cannot be read leaves the fill pattern in place, and the test fails
  task automatic load_route(string name);
    for (int i = 0; i < 768; i++)
      route_mem[i] = '1;
    $readmemh({CASES, name}, route_mem);
    if (route_mem[767] == '1)
      fail($sformatf("cannot read %s%s", CASES, name));
  endtask

  task automatic load_expect(string name);
    logic [51:0] line;
    for (int i = 0; i < SCRIPT_LINES; i++)
      expect_mem[i] = '1;
    $readmemh({CASES, name}, expect_mem);
    if (expect_mem[0] == '1)
      fail($sformatf("cannot read %s%s", CASES, name));
    expect_mode = 1'b1;
    for (int i = 0; i < SCRIPT_LINES; i++) begin
      line = expect_mem[i];
      if (line[51:48] == 4'hF)
        break;
      if (expect_count.exists(line))
        expect_count[line]++;
      else
        expect_count[line] = 1;
      expect_left++;
      expect_exit_left[line[51:48]]++;
    end
  endtask

  // Plays a script: flits go to their port's queue, a barrier waits until everything has drained
  int barriers_passed = 0;

  task automatic run_script(string name, bit locals_only = 1'b0);
    logic [67:0] line;
    for (int i = 0; i < SCRIPT_LINES; i++)
      script_mem[i] = {4'h0, 4'h2, 60'h0};
    script_mem[0] = '1;
    $readmemh({CASES, name}, script_mem);
    if (script_mem[0] == '1)
      fail($sformatf("cannot read %s%s", CASES, name));
    for (int i = 0; i < SCRIPT_LINES; i++) begin
      line = script_mem[i];
      if (line[63:60] == 4'h2)
        break;
      if (line[63:60] == 4'h1) begin
        wait_quiet(40, 20000);
        barriers_passed++;
      end else if (!force_low[line[67:64]] && !(locals_only && int'(line[67:64]) >= LOCALS)) begin
        push_flit(int'(line[67:64]), line[47:0], line[48], int'(line[59:52]));
      end
    end
  endtask

  task automatic check_expected_done();
    if (expect_left != 0) begin
      int shown;
      shown = 0;
      foreach (expect_count[key]) begin
        if (expect_count[key] != 0 && shown < 8) begin
          $display("INFO missing %012h at %s", key[47:0], port_name(int'(key[51:48])));
          shown++;
        end
      end
      fail($sformatf("%0d expected deliveries missing", expect_left));
    end
  endtask

  task automatic check_tagged_done();
    bit [31:0] entry;
    logic [15:0] field;
    int excused;
    int lost;
    excused = 0;
    lost = 0;
    for (int s = 0; s < PORTS; s++) begin
      for (int q = 0; q < int'(seq_next[s]); q++) begin
        entry = record[s][q];
        if (entry[7] && !entry[8]) begin
          excused++;
          for (int e = 0; e < PORTS; e++) begin
            field = route_field(s, int'(entry[5:0]), e);
            if (field[15] && !seen[s][q][e]) begin
              lost++;
              break;
            end
          end
        end
        if (!entry[7] || !entry[8])
          continue;
        for (int e = 0; e < PORTS; e++) begin
          field = route_field(s, int'(entry[5:0]), e);
          if (field[15] && !entry[10 + e] && !seen[s][q][e])
            fail($sformatf("flit %012h from %s (group %0d) never reached %s", tagged_flit(s, int'(entry[5:0]),
                           int'(entry[6]), q), port_name(s), entry[5:0], port_name(e)));
        end
      end
    end
    if (excused > 0)
      $display("INFO %0d flits were sent inside loss windows, %0d of them lost a replica", excused, lost);
  endtask

  task automatic generators_off();
    for (int p = 0; p < PORTS; p++)
      gen_on[p] = 1'b0;
  endtask

  // Flows of the base configuration: clusters cross rows, link ports run along their row
  task automatic base_flows(int rate, int link_escape_every);
    for (int p = 0; p < LOCALS; p++) begin
      gen_group[p][0] = 6'd1;
      gen_group[p][1] = 6'd14;
      gen_rate[p] = rate;
      gen_escape_every[p] = 0;
    end
    for (int p = LOCALS; p < PORTS; p++) begin
      gen_group[p][0] = (p % 2 == 0) ? 6'd4 : 6'd8;
      gen_group[p][1] = (p % 2 == 0) ? 6'd11 : 6'd7;
      gen_rate[p] = rate;
      gen_escape_every[p] = link_escape_every;
    end
  endtask

  // Spikes on entry 12 must vanish: only a packet accepted while a ready was low can have written it
  task automatic probe_unwritten();
    for (int p = 0; p < PORTS; p++)
      if (!force_low[p])
        push_tagged(p, 12, 0, 0);
  endtask

  // Delivered flits per clk cycle at every exit over a window
  task automatic measure(int window, output real rate [PORTS]);
    for (int p = 0; p < PORTS; p++)
      window_deliveries[p] = 0;
    window_on = 1'b1;
    cycles(window);
    window_on = 1'b0;
    for (int p = 0; p < PORTS; p++)
      rate[p] = real'(window_deliveries[p]) / real'(window);
  endtask

  task automatic configure_base(string route, bit locals_only = 1'b0);
    run_script("fabric_base_config.hex", locals_only);
    load_route(route);
    probe_unwritten();
    wait_quiet(40, 4000);
  endtask

  // Reset helpers

  task automatic assert_reset(bit link_only, real phase_ns);
    @(posedge clk);
    #(phase_ns);
    if (link_only)
      link_rst_n = 1'b0;
    else
      rst_n = 1'b0;
  endtask

  task automatic release_reset(bit link_only);
    if (link_only) begin
      #(12.0);
      @(posedge link_clk);
      #(0.3);
      link_rst_n = 1'b1;
      for (int p = LOCALS; p < PORTS; p++)
        since_release[p] = 0;
    end else begin
      cycles(12);
      #(0.3);
      rst_n = 1'b1;
      for (int p = 0; p < LOCALS; p++)
        since_release[p] = 0;
    end
  endtask

  task automatic mark_first_access(bit [PORTS-1:0] mask);
    for (int p = 0; p < PORTS; p++)
      if (mask[p]) begin
        first_access[p] = 1;
        first_pulse_wait[p] = -1;
      end
  endtask

  // Shortest reset at a pin: asserted just after a rising edge and released four periods of its own clock
  // later, so that exactly four rising edges see it
  task automatic pulse_reset(bit link_only);
    if (link_only) begin
      @(posedge link_clk);
      #(0.3);
      link_rst_n = 1'b0;
      stale_before = clk_cycles;
      #(4.0 * LINK_PERIOD_NS);
      link_rst_n = 1'b1;
      for (int p = LOCALS; p < PORTS; p++)
        since_release[p] = 0;
    end else begin
      @(posedge clk);
      #(0.3);
      rst_n = 1'b0;
      stale_before = clk_cycles;
      #(4.0 * clk_period_ns);
      rst_n = 1'b1;
      for (int p = 0; p < LOCALS; p++)
        since_release[p] = 0;
    end
  endtask

  task automatic wait_ready_low(int p, int limit);
    int waited;
    waited = 0;
    while (ready[p] !== 1'b0) begin
      if (waited > limit)
        fail($sformatf("%s ready still high %0d cycles after a reset", port_name(p), limit));
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic arm(bit [PORTS-1:0] mask);
    for (int p = 0; p < PORTS; p++)
      if (mask[p]) begin
        lossy[p] = 1'b1;
        armed[p] = 1'b1;
        went_down[p] = 1'b0;
        reup[p] = 1'b0;
      end
  endtask

  task automatic disarm();
    for (int p = 0; p < PORTS; p++) begin
      lossy[p] = 1'b0;
      armed[p] = 1'b0;
      reup[p] = 1'b0;
    end
  endtask

  task automatic flush_tagged();
    for (int p = 0; p < PORTS; p++)
      send_queue[p].delete();
  endtask

  // Link rates after a reset: every row flow and every cluster flow back at full rate
  task automatic check_rates(string label, bit links, bit locals);
    real rate [PORTS];
    measure(200, rate);
    for (int p = 0; p < PORTS; p++) begin
      if ((p >= LOCALS && links && rate[p] < 0.90) || (p < LOCALS && locals && rate[p] < 0.95))
        fail($sformatf("%s: %s delivers %0.3f flits per cycle", label, port_name(p), rate[p]));
    end
  endtask

  // One reset of one domain in mid-traffic, after the bridge FIFOs have wrapped, with a table write
  // among the old entries of the row0_west normal FIFO
  task automatic reset_round(bit link_only, int phase, bit write_last);
    bit [PORTS-1:0] affected;
    real phase_ns;

    affected = link_only ? 12'hF00 : 12'hFFF;
    phase_ns = (real'(phase) + 0.5) * clk_period_ns / 8.0;
    base_flows(100, 4);
    for (int p = 0; p < PORTS; p++)
      gen_on[p] = 1'b1;
    cycles(60);

    // entry 3 of tile 0 written from the west link, then rewritten from cluster 0
    gen_escape_only[8] = 1'b1;
    cycles(20);
    push_flit(8, config_flit(0, 0, 3, 'h210, 4), 1'b0, 0);
    if (!write_last)
      push_tagged(8, 4, 0, 0);
    cycles(40);
    push_flit(0, config_flit(0, 1, 3, 'h080000, 0), 1'b0, 0);
    push_flit(0, config_flit(0, 0, 3, 'h021, 0), 1'b0, 0);
    cycles(40);

    arm(affected);
    cycles(40);
    ghost_on = 1'b1;
    assert_reset(link_only, phase_ns);
    if (!link_only) begin
      generators_off();
      flush_tagged();
    end
    release_reset(link_only);
    mark_first_access(affected);
    if (!link_only) begin
      wait_up(affected, 400);
      check_ready_together(affected);
      ghost_on = 1'b0;
      run_script("fabric_base_config.hex");
      disarm();
      for (int p = 0; p < PORTS; p++)
        gen_on[p] = 1'b1;
    end else begin
      wait_up(affected, 400);
      check_ready_together(affected);
      ghost_on = 1'b0;
      cycles(100);
      disarm();
    end
    gen_escape_only[8] = 1'b0;

    // entry 3: written by cluster 0 and kept across a link reset, empty after a fabric reset
    push_tagged(0, 3, 0, 0);
    probe_unwritten();
    cycles(60);
    check_rates($sformatf("after %s reset at phase %0d", link_only ? "link" : "fabric", phase), 1'b1, 1'b1);
  endtask

  // Test bodies

  // The sustained workload is the virus traffic with hashed payloads
  task automatic test_virus(bit sustained = 1'b0);
    string name;
    real start_ns;
    real end_ns;
    real busy;
    int idle;
    int first_out;
    longint first_cycle;
    int pairs [PORTS];
    int fewest [PORTS];
    int fewest_bit [PORTS];
    int least_bit [PORTS];
    int most_bit [PORTS];
    real mean_change [PORTS];
    real least_change [PORTS];
    real most_change [PORTS];
    int output_pairs;
    int successive;
    int earlier;
    int later;

    name = sustained ? "sustained" : "virus";
    configure_base("fabric_base_route.hex", 1'b1);
    base_flows(100, 0);
    alternating_tags = !sustained;
    random_payloads = sustained;
    latency_check = 1'b1;
    for (int p = LOCALS; p < PORTS; p++)
      fifo_order[p].delete();
    fifo_read.delete();
    virus_first = 64'h7FFF_FFFF_FFFF_FFFF;
    virus_watch = 1'b1;
    for (int p = 0; p < PORTS; p++)
      gen_on[p] = 1'b1;
    cycles(300);

    // window: the cycles whose output edges fall after start_ns, up to end_ns
    start_ns = $realtime;
    for (int out = 0; out < OUTPUTS; out++)
      for (int slot = 0; slot < VIRUS_WINDOW; slot++)
        output_flit[out][slot] = 0;
    for (int p = 0; p < PORTS; p++) begin
      window_deliveries[p] = 0;
      for (int b = 0; b < 40; b++)
        payload_changes[p][b] = 0;
    end
    virus_first = clk_cycles + 2;
    window_on = 1'b1;
    cycles(VIRUS_WINDOW);
    window_on = 1'b0;
    end_ns = $realtime;

    generators_off();
    wait_quiet(60, 4000);
    virus_watch = 1'b0;
    check_credits_at_rest();
    check_tagged_done();

    // idle output-cycles
    idle = 0;
    first_out = -1;
    first_cycle = -1;
    for (int slot = 0; slot < VIRUS_WINDOW; slot++)
      for (int out = 0; out < OUTPUTS; out++)
        if (output_flit[out][slot] == 0) begin
          if (idle == 0) begin
            first_out = out;
            first_cycle = virus_first + slot;
          end
          idle++;
        end
    busy = 100.0 * real'(OUTPUTS * VIRUS_WINDOW - idle) / real'(OUTPUTS * VIRUS_WINDOW);
    $display("INFO %s idle output-cycles %0d of %0d (%0d outputs, cycles %0d to %0d)", name, idle,
             OUTPUTS * VIRUS_WINDOW, OUTPUTS, virus_first, virus_first + VIRUS_WINDOW - 1);
    $display("FIGURE %s_busy_pct %0.1f", name, busy);
    $display("FIGURE %s_start_ns %0.3f", name, start_ns);
    $display("FIGURE %s_end_ns %0.3f", name, end_ns);

    // payload changes between consecutive flits at each exit
    for (int p = 0; p < PORTS; p++) begin
      pairs[p] = int'(window_deliveries[p]) - 1;
      fewest[p] = pairs[p];
      fewest_bit[p] = -1;
      least_bit[p] = 0;
      most_bit[p] = 0;
      mean_change[p] = 0.0;
      for (int b = 0; b < 40; b++) begin
        if (payload_changes[p][b] < fewest[p]) begin
          fewest[p] = payload_changes[p][b];
          fewest_bit[p] = b;
        end
        if (payload_changes[p][b] < payload_changes[p][least_bit[p]])
          least_bit[p] = b;
        if (payload_changes[p][b] > payload_changes[p][most_bit[p]])
          most_bit[p] = b;
        if (pairs[p] > 0)
          mean_change[p] += real'(payload_changes[p][b]) / real'(40 * pairs[p]);
      end
      least_change[p] = (pairs[p] > 0) ? real'(payload_changes[p][least_bit[p]]) / real'(pairs[p]) : 0.0;
      most_change[p] = (pairs[p] > 0) ? real'(payload_changes[p][most_bit[p]]) / real'(pairs[p]) : 0.0;
      if (sustained)
        $display("INFO sustained %s payload changes: %0d flits, mean change fraction %0.3f, %s",
                 port_name(p), window_deliveries[p], mean_change[p],
                 $sformatf("bits %0.3f (bit %0d) to %0.3f (bit %0d)", least_change[p], least_bit[p], most_change[p],
                           most_bit[p]));
      else
        $display("INFO virus %s payload toggles: %0d flits, every bit changed on at least %0d of %0d flit pairs%s",
                 port_name(p), window_deliveries[p], fewest[p], pairs[p],
                 (fewest_bit[p] < 0) ? "" : $sformatf(" (bit %0d fewest)", fewest_bit[p]));
    end

    // Tile outputs: consecutive cycles must carry consecutive flits of one flow, whose virus payloads the exits
    // show to be inverses
    output_pairs = 0;
    successive = 0;
    for (int out = 0; out < OUTPUTS; out++)
      for (int slot = 1; slot < VIRUS_WINDOW; slot++) begin
        earlier = output_flit[out][slot - 1] - 1;
        later = output_flit[out][slot] - 1;
        if (earlier < 0 || later < 0)
          continue;
        output_pairs++;
        if (later == earlier + 1 && record[earlier / SEQS][earlier % SEQS][6] == record[later / SEQS][later % SEQS][6])
          successive++;
      end
    $display("INFO %s tile outputs: next flit of the same flow in %0d of %0d consecutive output-cycle pairs",
             name, successive, output_pairs);

    if (idle > 0)
      fail($sformatf("%s: %s idle in cycle %0d, %0d idle output-cycles in the window", name, output_name(first_out),
                     first_cycle, idle));
    for (int p = 0; p < PORTS; p++) begin
      if (pairs[p] < 1)
        fail($sformatf("%s: %s delivered %0d flits in the window, too few to judge its payload toggles", name,
                       port_name(p), window_deliveries[p]));
      if (!sustained && fewest[p] < pairs[p])
        fail($sformatf("virus: %s payload bit %0d changed on %0d of %0d consecutive flit pairs", port_name(p),
                       fewest_bit[p], fewest[p], pairs[p]));
      if (sustained && (mean_change[p] < 0.40 || mean_change[p] > 0.60))
        fail($sformatf("sustained: %s payload bits changed in a mean %0.3f of flit pairs, 0.40 to 0.60 expected",
                       port_name(p), mean_change[p]));
      if (sustained && least_change[p] < 0.25)
        fail($sformatf("sustained: %s payload bit %0d changed in %0.3f of flit pairs, 0.25 to 0.75 expected",
                       port_name(p), least_bit[p], least_change[p]));
      if (sustained && most_change[p] > 0.75)
        fail($sformatf("sustained: %s payload bit %0d changed in %0.3f of flit pairs, 0.25 to 0.75 expected",
                       port_name(p), most_bit[p], most_change[p]));
    end
    if (successive < output_pairs)
      fail($sformatf("%s: %0d consecutive tile output-cycle pairs do not carry consecutive flits of one flow", name,
                     output_pairs - successive));
  endtask

  task automatic test_stream();
    real rate [PORTS];
    configure_base("fabric_base_route.hex");

    // latency through an idle fabric: stage, tile 0, tile 1, stage
    probe_seq = int'(seq_next[0]);
    push_tagged(0, 6, 0, 0);
    wait_quiet(20, 1000);
    $display("FIGURE stream_latency_cycles %0d", probe_latency);
    if (probe_latency != 6)
      fail($sformatf("cluster 0 to cluster 1 takes %0d cycles, 6 expected", probe_latency));

    gen_group[0][0] = 6'd6;
    gen_group[0][1] = 6'd6;
    gen_group[1][0] = 6'd9;
    gen_group[1][1] = 6'd9;
    gen_rate[0] = 100;
    gen_rate[1] = 100;
    latency_check = 1'b1;
    gen_on[0] = 1'b1;
    gen_on[1] = 1'b1;
    cycles(200);
    measure(1000, rate);
    $display("FIGURE stream_flits_per_cycle %0.3f", rate[1]);
    $display("INFO reverse stream at local0 %0.3f flits per cycle", rate[0]);
    if (rate[1] < 1.0 || rate[0] < 1.0)
      fail($sformatf("cluster stream runs at %0.3f and %0.3f flits per cycle, 1.0 expected", rate[1], rate[0]));
    generators_off();
    wait_quiet(60, 4000);
    check_credits_at_rest();

    // escape timing: with threshold 5 at router 1 and cluster 1 holding its 6 normal credits, the seventh
    // flit waits 5 cycles at tile 1 and leaves on the escape VC, 6 + 5 cycles after it was sent
    latency_check = 1'b0;
    push_flit(1, config_flit(1, 2, 0, 5, 0), 1'b0, 0);
    cycles(30);
    drain_pct[1][0] = 0;
    probe_latency = -1;
    for (int n = 0; n < 10; n++) begin
      if (n == 6)
        probe_seq = int'(seq_next[0]);
      push_tagged(0, 6, 0, 0);
    end
    cycles(200);
    $display("FIGURE escape_wait_latency_cycles %0d", probe_latency);
    if (probe_latency != 11 || !probe_vc)
      fail($sformatf("the first blocked flit arrived after %0d cycles on VC %0d, 11 cycles on VC 1 expected",
                     probe_latency, probe_vc));
    drain_pct[1][0] = 100;
    wait_quiet(60, 4000);
    check_credits_at_rest();
    check_tagged_done();

    // Round robin at tile 3's north output: cluster 2 streams to cluster 7 through tile 3's west input
    // while cluster 3 sends an escape flit to cluster 7 every eighth cycle. Each arbiter moves its pointer
    // past the stream's head, so an escape flit waits at most one cycle at tile 3 and one at tile 7, on
    // top of the 6 cycles without contention.
    run_script("fabric_turn_config.hex");
    load_route("fabric_turn_route.hex");
    gen_group[2][0] = 6'd15;
    gen_group[2][1] = 6'd15;
    gen_on[2] = 1'b1;
    cycles(100);
    share_source = 3;
    share_limit = 8;
    for (int n = 0; n < 16; n++)
      push_tagged(3, 1, 1, 7);
    measure(160, rate);
    $display("INFO local7 busy %0.3f with the stream and the escape flits", rate[7]);
    if (rate[7] < 0.95)
      fail($sformatf("local7 delivers %0.3f flits per cycle, the stream did not fill tile 3's north output", rate[7]));
    generators_off();
    wait_quiet(60, 4000);
    share_source = -1;
    check_credits_at_rest();
    check_tagged_done();
  endtask

  task automatic test_ready_pulse();
    longint earlier [3];
    configure_base("fabric_base_route.hex");
    check_credits_at_rest();
    base_flows(100, 0);
    gen_group[0][0] = 6'd6;
    gen_group[0][1] = 6'd6;
    gen_group[1][0] = 6'd9;
    gen_group[1][1] = 6'd9;
    for (int p = 0; p < LOCALS; p++)
      gen_on[p] = 1'b1;
    cycles(100);
    // local1 eight times, then every local port three times, each at a different point of its stream;
    // cluster p streams to its partner (0 and 1 to each other, the others across the rows)
    for (int round = 0; round < 8 + 3 * LOCALS; round++) begin
      int port;
      int partner;
      bit [PORTS-1:0] affected;
      port = (round < 8) ? 1 : (round - 8) / 3;
      partner = (port < 2) ? 1 - port : port ^ 4;
      affected = '0;
      affected[port] = 1'b1;
      affected[port ^ 4] = 1'b1;
      affected[partner] = 1'b1;
      arm(affected);
      cycles(20 + round);
      pulse_low[port] = 1;
      cycles(100);
      disarm();
      earlier[0] = sends[port];
      earlier[1] = deliveries[partner];
      earlier[2] = deliveries[port];
      cycles(100);
      // clusters 1 and 4 share local0, and 0 and 5 share local1, so their streams run at half rate
      if (sends[port] - earlier[0] < 45 || deliveries[partner] - earlier[1] < 90
          || (port < 2 && deliveries[port] - earlier[2] < 90))
        fail($sformatf("streams through %s did not recover after a one-cycle ready drop (%0d sent, %0d and %0d delivered)",
                       port_name(port), sends[port] - earlier[0], deliveries[partner] - earlier[1],
                       deliveries[port] - earlier[2]));
    end
    generators_off();
    wait_quiet(60, 4000);
    check_credits_at_rest();
    check_tagged_done();

    // Each cluster sends 14 flits to itself and stops returning normal credits: 8 arrive, 4 wait in the
    // tile's local buffer and 2 in the stage's holding buffer. A one-cycle ready drop then takes the local
    // port down, which discards the 4 replicas and drops the 2 held flits, so none of the 6 may arrive.
    for (int t = 0; t < LOCALS; t++)
      push_flit(t, config_flit(t, 2, 0, 255, 0), 1'b0, 0);
    wait_quiet(20, 2000);
    for (int t = 0; t < LOCALS; t++) begin
      drain_pct[t][0] = 0;
      for (int n = 0; n < 16; n++) begin
        if (n >= 8)
          must_drop[t * SEQS + int'(seq_next[t])] = 1'b1;
        push_tagged(t, 2, 0, 0);
      end
    end
    arm(12'h0FF);
    cycles(25);
    for (int t = 0; t < LOCALS; t++) begin
      if (send_queue[t].size() != 2)
        fail($sformatf("%s sent %0d flits toward its own blocked output, 14 expected", port_name(t),
                       16 - send_queue[t].size()));
      send_queue[t].delete();
      pulse_low[t] = 1;
    end
    cycles(60);
    disarm();
    for (int t = 0; t < LOCALS; t++)
      drain_pct[t][0] = 100;
    generators_off();
    wait_quiet(60, 4000);
    check_credits_at_rest();
    check_tagged_done();
  endtask

  // Every cluster streams on both VCs to itself and to its row neighbour, so tile K keeps sending toward
  // localK and returning escape credits through the stage. The clusters grant 6 normal and 2 escape
  // credits. Each local port then sees two drops of its cluster's ready, 20 cycles each, at different
  // points of the streams.
  task automatic test_cluster_drop();
    localparam int DROP_CYCLES = 20;
    int port;
    int checked;
    bit [PORTS-1:0] affected;
    longint earlier [3];
    longint resumed;

    run_script("fabric_timing_config.hex");
    load_route("fabric_timing_route.hex");
    wait_quiet(40, 4000);
    check_credits_at_rest();

    // group 2 back to the own cluster, 3 east and 5 west to the neighbour
    for (int p = 0; p < LOCALS; p++) begin
      gen_group[p][0] = 6'd2;
      gen_group[p][1] = (p % 2 == 0) ? 6'd3 : 6'd5;
      gen_escape_every[p] = 3;
      gen_rate[p] = 100;
      drop_watch[p] = 1'b1;
      drop_fall[p] = -1;
      gen_on[p] = 1'b1;
    end
    cycles(100);

    resumed = 0;
    for (int round = 0; round < 2 * LOCALS; round++) begin
      port = (5 * round) % LOCALS;
      affected = '0;
      affected[port] = 1'b1;
      affected[port ^ 1] = 1'b1;
      arm(affected);

      // the port must be busy in both directions when its cluster falls
      earlier[0] = deliveries[port];
      earlier[1] = escape_pulses[port];
      cycles(20 + round);
      if (deliveries[port] - earlier[0] < 10 || escape_pulses[port] == earlier[1])
        fail($sformatf("%s idle before its drop (%0d flits and %0d escape credit pulses in %0d cycles)",
                       port_name(port), deliveries[port] - earlier[0], escape_pulses[port] - earlier[1],
                       20 + round));

      checked = drop_cycles;
      pulse_low[port] = DROP_CYCLES;
      cycles(DROP_CYCLES);
      wait_up(affected, 100);
      checked = drop_cycles - checked;
      if (checked < DROP_CYCLES)
        fail($sformatf("only %0d cycles of the drop at %s were checked", checked, port_name(port)));

      // both streams through the port back at full rate
      earlier[0] = sends[port];
      earlier[1] = deliveries[port];
      earlier[2] = deliveries[port ^ 1];
      cycles(100);
      if (sends[port] - earlier[0] < 90 || deliveries[port] - earlier[1] < 90
          || deliveries[port ^ 1] - earlier[2] < 90)
        fail($sformatf("traffic through %s did not resume after its cluster's drop (%0d sent, %0d and %0d delivered)",
                       port_name(port), sends[port] - earlier[0], deliveries[port] - earlier[1],
                       deliveries[port ^ 1] - earlier[2]));
      resumed += deliveries[port] - earlier[1];
      disarm();
    end
    for (int p = 0; p < LOCALS; p++)
      drop_watch[p] = 1'b0;

    $display("INFO cluster_drop: %0d drops, %0d cycles checked with a local port down, %0d flits delivered %s",
             2 * LOCALS, drop_cycles, resumed, "at the dropped ports in the 100 cycles after they came up");
    if (drop_flits > 0 || drop_pulses[0] > 0 || drop_pulses[1] > 0)
      fail($sformatf("%0d flits, %0d normal and %0d escape credit pulses left local ports after their cluster's %s",
                     drop_flits, drop_pulses[0], drop_pulses[1], "ready fell, with the port down"));

    generators_off();
    wait_quiet(60, 4000);
    check_credits_at_rest();
    check_tagged_done();
  endtask

  task automatic test_link_idle();
    real rate [PORTS];
    longint earlier [PORTS];
    configure_base("fabric_base_route.hex");
    base_flows(100, 4);
    gen_group[0][0] = 6'd10;
    gen_group[0][1] = 6'd10;

    // cluster 0 multicasts to itself, cluster 4 and the west link, which is not ready
    gen_on[0] = 1'b1;
    cycles(100);
    earlier[0] = sends[0];
    measure(500, rate);
    if (sends[0] - earlier[0] < 475)
      fail($sformatf("multicast toward the idle west link stalls: %0d flits sent by local0 in 500 cycles",
                     sends[0] - earlier[0]));
    if (rate[0] < 0.95 || rate[4] < 0.95)
      fail($sformatf("multicast with the west bit set delivers %0.3f and %0.3f flits per cycle", rate[0], rate[4]));
    gen_on[0] = 1'b0;

    // the row runs west into the idle link
    gen_on[9] = 1'b1;
    cycles(100);
    earlier[9] = sends[9];
    cycles(500);
    if (sends[9] - earlier[9] < 475)
      fail($sformatf("row 0 toward the idle west link stalls: %0d flits accepted at row0_east in 500 cycles",
                     sends[9] - earlier[9]));
    for (int p = 0; p < PORTS; p++)
      gen_on[p] = !force_low[p] && p != 4;

    // the link layer becomes ready: the west exit must carry its share from then on
    force_low[8] = 1'b0;
    hold_low[8] = READY_HOLD + 4;
    wait_up(12'h100, 400);
    cycles(20);
    dead_exit[8] = 1'b0;
    for (int p = 0; p < PORTS; p++)
      gen_on[p] = p != 4;
    cycles(300);

    // the west link layer drops its ready for 40 cycles in mid-traffic; two flows share tile 0's west output
    // here, so the loss window opens early enough to cover the backlog in the row
    arm(12'h301);
    cycles(150);
    force_low[8] = 1'b1;
    cycles(40);
    force_low[8] = 1'b0;
    hold_low[8] = READY_HOLD + 4;
    wait_up(12'h100, 400);
    cycles(60);
    disarm();

    // the east link layer returns no credit for 300 cycles, and nothing may be lost
    drain_pct[9][0] = 0;
    drain_pct[9][1] = 0;
    cycles(300);
    drain_pct[9][0] = 100;
    drain_pct[9][1] = 100;
    cycles(200);
    generators_off();
    wait_quiet(60, 4000);
    check_credits_at_rest();
    check_tagged_done();

    // storage toward each link layer: with the link layer keeping its credits, the cluster at the row end
    // fills the link layer's grant, the bridge FIFO, the tile's local buffer and the stage's holding buffer
    // and no more (normal 15 + 12 + 4 + 2, escape 6 + 4 + 2); threshold 255 keeps normal flits off the
    // escape VC meanwhile
    for (int p = LOCALS; p < PORTS; p++)
      push_flit(port_tile(p), config_flit(port_tile(p), 2, 0, 255, 0), 1'b0, 0);
    wait_quiet(20, 2000);
    for (int vc = 0; vc < 2; vc++) begin
      for (int p = LOCALS; p < PORTS; p++) begin
        drain_pct[p][0] = 0;
        drain_pct[p][1] = 0;
        earlier[p] = sends[port_tile(p)];
        for (int n = 0; n < 40; n++)
          push_tagged(port_tile(p), (p % 2 == 0) ? 8 : 4, vc, 0);
      end
      cycles(80);
      for (int p = LOCALS; p < PORTS; p++) begin
        if (sends[port_tile(p)] - earlier[p] != ((vc == 0) ? 33 : 12))
          fail($sformatf("%s took %0d flits on VC %0d toward the held %s link, %0d expected", port_name(port_tile(p)),
                         sends[port_tile(p)] - earlier[p], vc, port_name(p), (vc == 0) ? 33 : 12));
        send_queue[port_tile(p)].delete();
      end
    end
    for (int p = LOCALS; p < PORTS; p++) begin
      drain_pct[p][0] = 100;
      drain_pct[p][1] = 100;
    end
    wait_quiet(60, 4000);
    check_credits_at_rest();
    check_tagged_done();
  endtask

  // With the row0_west link layer keeping its credits, cluster 0 fills, escape VC first, the link layer's
  // grant (15 and 6), the outbound bridge FIFOs (12 and 4), tile 0's local buffers (4 and 2) and the
  // stage's holding buffer (2 normal) and no more. Threshold 255 keeps normal flits off the escape VC.
  task automatic fill_west(string label);
    longint earlier;
    push_flit(0, config_flit(0, 2, 0, 255, 0), 1'b0, 0);
    wait_quiet(20, 2000);
    drain_pct[8][0] = 0;
    drain_pct[8][1] = 0;
    earlier = sends[0];
    for (int n = 0; n < 20; n++)
      push_tagged(0, 8, 1, 0);
    cycles(60);
    if (sends[0] - earlier != 12)
      fail($sformatf("%s: local0 took %0d escape flits toward the held row0_west link, 12 expected", label,
                     sends[0] - earlier));
    send_queue[0].delete();
    earlier = sends[0];
    for (int n = 0; n < 45; n++)
      push_tagged(0, 8, 0, 0);
    cycles(100);
    if (sends[0] - earlier != 33)
      fail($sformatf("%s: local0 took %0d normal flits toward the held row0_west link, 33 expected", label,
                     sends[0] - earlier));
    send_queue[0].delete();
  endtask

  // Shortest reset of one domain while the row0_west outbound FIFOs hold flits. With layer_ready low the
  // link layer is down and the link half discards what cluster 0 streams there, so the FIFOs hold the
  // flits in flight. With it high the link layer keeps its credits and the FIFOs are full. No flit sent
  // before the reset may reach row0_west afterwards, and tile 0 must get back exactly the FIFO depth.
  task automatic short_reset_round(bit link_only, bit layer_ready);
    bit [PORTS-1:0] affected;
    string label;
    affected = link_only ? 12'hF00 : 12'hFFF;
    label = "fabric reset";
    if (link_only)
      label = "link reset";
    if (layer_ready)
      label = {label, " with the west link layer holding its credits"};
    else
      label = {label, " with the west link layer down"};
    if (layer_ready) begin
      arm(affected | 12'h001);
      fill_west({"before a ", label});
    end else begin
      force_low[8] = 1'b1;
      dead_exit[8] = 1'b1;
      cycles(40);
      gen_group[0][0] = 6'd8;
      gen_group[0][1] = 6'd8;
      gen_rate[0] = 100;
      gen_escape_every[0] = 3;
      gen_escape_only[0] = 1'b0;
      gen_on[0] = 1'b1;
      cycles(100);
      arm(affected | 12'h001);
    end

    ghost_on = 1'b1;
    pulse_reset(link_only);
    $display("INFO %s in cycle %0d, local0 has sent %0d flits", label, stale_before, sends[0]);
    if (!link_only) begin
      generators_off();
      flush_tagged();
    end
    wait_ready_low(8, 60);
    stale_check[8] = 1'b1;
    drain_pct[8][0] = 100;
    drain_pct[8][1] = 100;
    wait_up(affected & live_ports(), 400);
    check_ready_together(affected & live_ports());
    ghost_on = 1'b0;
    generators_off();
    if (!link_only)
      run_script("fabric_base_config.hex");
    if (!layer_ready) begin
      force_low[8] = 1'b0;
      hold_low[8] = READY_HOLD + 4;
      wait_up(12'h100, 400);
      dead_exit[8] = 1'b0;
    end
    wait_quiet(40, 4000);
    disarm();
    probe_unwritten();
    fill_west({"after a ", label});
    drain_pct[8][0] = 100;
    drain_pct[8][1] = 100;
    wait_quiet(60, 4000);
    check_credits_at_rest();
    stale_check[8] = 1'b0;
  endtask

  task automatic test_reset(bit link_only);
    configure_base(link_only ? "fabric_entry3_route.hex" : "fabric_base_route.hex");
    check_credits_at_rest();
    for (int phase = 0; phase < 8; phase++)
      reset_round(link_only, phase, phase[0]);
    generators_off();
    wait_quiet(60, 4000);
    check_credits_at_rest();

    if (link_only) begin
      // link reset with tile 0's west head blocked behind a withholding cluster 0
      longint held;
      held = deliveries[0];
      drain_pct[0][0] = 0;
      drain_pct[0][1] = 0;
      for (int n = 0; n < 16; n++)
        push_tagged(8, 5, 0, 0);
      cycles(300);
      held = deliveries[0] - held;
      arm(12'hF00);
      for (int n = 0; n < 4; n++)
        push_tagged(8, 5, 0, 0);
      cycles(60);
      assert_reset(1'b1, 3.0 * clk_period_ns / 8.0);
      release_reset(1'b1);
      mark_first_access(12'hF00);
      wait_up(12'hF00, 400);
      check_ready_together(12'hF00);
      cycles(40);
      disarm();
      drain_pct[0][0] = 100;
      drain_pct[0][1] = 100;
      $display("INFO cluster 0 held %0d flits while the west head was blocked", held);
      base_flows(100, 4);
      for (int p = 0; p < PORTS; p++)
        gen_on[p] = 1'b1;
      cycles(60);
      check_rates("after a link reset with the west head blocked", 1'b1, 1'b1);
    end else begin
      // fabric reset with the outgoing links idle
      base_flows(100, 4);
      for (int p = 0; p < LOCALS; p++)
        gen_on[p] = 1'b1;
      cycles(150);
      arm(12'hFFF);
      cycles(40);
      ghost_on = 1'b1;
      assert_reset(1'b0, 5.0 * clk_period_ns / 8.0);
      generators_off();
      flush_tagged();
      release_reset(1'b0);
      mark_first_access(12'hFFF);
      wait_up(12'hFFF, 400);
      check_ready_together(12'hFFF);
      ghost_on = 1'b0;
      run_script("fabric_base_config.hex");
      disarm();
      for (int p = 0; p < PORTS; p++)
        gen_on[p] = 1'b1;
      cycles(60);
      check_rates("after a fabric reset with the outgoing links idle", 1'b1, 1'b1);
    end
    generators_off();
    wait_quiet(60, 4000);
    check_credits_at_rest();
    check_tagged_done();

    short_reset_round(link_only, 1'b0);
    short_reset_round(link_only, 1'b1);
    check_tagged_done();
  endtask

  task automatic test_config(string name);
    load_expect({"fabric_", name, "_expect.hex"});
    run_script({"fabric_", name, "_inject.hex"});
    wait_quiet(60, 4000);
    check_expected_done();
    check_credits_at_rest();
  endtask

  task automatic test_escape();
    load_expect("fabric_escape_expect.hex");
    fork
      run_script("fabric_escape_inject.hex");
      begin
        wait (barriers_passed == 1);
        // cluster 2 holds its normal credits and keeps draining escape
        drain_pct[2][0] = 0;
        foreach (last_delivery_cycle[e])
          last_delivery_cycle[e] = clk_cycles;
        repeat (600) begin
          @(posedge clk);
          foreach (expect_exit_left[e])
            if (expect_exit_left[e] > 0 && clk_cycles - last_delivery_cycle[e] > 300)
              fail($sformatf("progress watchdog: nothing reached %s for 300 cycles", port_name(e)));
        end
        drain_pct[2][0] = 100;
      end
    join
    wait_quiet(60, 4000);
    check_expected_done();
    $display("FIGURE escape_vc1_flits %0d", escape_deliveries);
    if (escape_deliveries == 0)
      fail("no replica moved to the escape VC with threshold 1 and a blocked branch");
    check_credits_at_rest();
  endtask

  task automatic test_random();
    load_expect($sformatf("fabric_random%0d_expect.hex", seed));
    for (int p = 0; p < PORTS; p++) begin
      drain_pct[p][0] = 60 + int'(next_random() % 41);
      drain_pct[p][1] = 60 + int'(next_random() % 41);
    end
    run_script($sformatf("fabric_random%0d_inject.hex", seed));
    for (int p = 0; p < PORTS; p++) begin
      drain_pct[p][0] = 100;
      drain_pct[p][1] = 100;
    end
    wait_quiet(60, 4000);
    check_expected_done();
    $display("INFO %0d replicas left on the escape VC", escape_deliveries);
    check_credits_at_rest();
  endtask

  // Escape timing of every input of every tile, on the timing configuration: input d of tile t
  // (0 local, 1 north, 2 west, 3 east) carries one flow that ends at cluster t
  function automatic int flow_source(int t, int d);
    case (d)
      0: return t;
      1: return t ^ 4;
      2: return (t % 4 > 0) ? t - 1 : ((t < 4) ? 8 : 10);
      default: return (t % 4 < 3) ? t + 1 : ((t < 4) ? 9 : 11);
    endcase
  endfunction

  function automatic int flow_group(int t, int d);
    case (d)
      0: return 2;
      1: return 1;
      2: return (t % 4 > 0) ? 3 : 2;
      default: return (t % 4 < 3) ? 5 : 2;
    endcase
  endfunction

  task automatic set_thresholds(int base, int step);
    for (int t = 0; t < LOCALS; t++)
      push_flit(t, config_flit(t, 2, 0, base + step * t, 0), 1'b0, 0);
    wait_quiet(20, 2000);
  endtask

  task automatic block_clusters(bit normal, bit escape);
    for (int t = 0; t < LOCALS; t++) begin
      drain_pct[t][0] = normal ? 0 : 100;
      drain_pct[t][1] = escape ? 0 : 100;
    end
  endtask

  task automatic test_thresholds();
    int probe [LOCALS];
    longint escaped;

    run_script("fabric_timing_config.hex");
    load_route("fabric_timing_route.hex");
    wait_quiet(40, 4000);
    check_credits_at_rest();

    // thresholds 5 to 12: cluster t holds its 8 normal credits, so the ninth flit of each flow waits
    // exactly the threshold of tile t and leaves on the escape VC
    set_thresholds(5, 1);
    for (int d = 0; d < 4; d++) begin
      block_clusters(1'b1, 1'b0);
      for (int t = 0; t < LOCALS; t++) begin
        int source;
        source = flow_source(t, d);
        for (int n = 0; n < 12; n++) begin
          if (n == 8 && source < LOCALS)
            escape_expect[source * SEQS + int'(seq_next[source])] = 2 * ((d == 0) ? 1 : 2) + 2 + 5 + t;
          push_tagged(source, flow_group(t, d), 0, 0);
        end
      end
      cycles(120);
      block_clusters(1'b0, 1'b0);
      wait_quiet(60, 4000);
      check_credits_at_rest();
    end
    check_tagged_done();

    // threshold 40 everywhere, all inputs at once: no normal flit may leave on the escape VC before it
    // has waited 40 cycles at one router
    set_thresholds(40, 0);
    escaped = escape_deliveries;
    escape_floor = 42;
    block_clusters(1'b1, 1'b0);
    for (int n = 0; n < 4; n++)
      for (int d = 0; d < 4; d++)
        for (int t = 0; t < LOCALS; t++)
          push_tagged(flow_source(t, d), flow_group(t, d), 0, 0);
    cycles(200);
    block_clusters(1'b0, 1'b0);
    wait_quiet(60, 4000);
    escape_floor = 0;
    check_credits_at_rest();
    check_tagged_done();
    $display("INFO %0d flits left on the escape VC with threshold 40", escape_deliveries - escaped);
    if (escape_deliveries - escaped < 8 * LOCALS)
      fail($sformatf("only %0d flits moved to the escape VC with every cluster blocked", escape_deliveries - escaped));

    // threshold 250, both VCs held for 330 cycles: the blocked count stays at its top, so the head leaves
    // on the escape VC as soon as escape credits return
    set_thresholds(250, 0);
    block_clusters(1'b1, 1'b1);
    for (int t = 0; t < LOCALS; t++) begin
      for (int n = 0; n < 4; n++)
        push_tagged(t, 2, 1, 0);
      for (int n = 0; n < 8; n++)
        push_tagged(t, 2, 0, 0);
      probe[t] = int'(seq_next[t]);
      escape_expect[t * SEQS + probe[t]] = -1;
      push_tagged(t, 2, 0, 0);
    end
    cycles(330);
    block_clusters(1'b1, 1'b0);
    cycles(40);
    for (int t = 0; t < LOCALS; t++)
      if (!seen[t][probe[t]][t])
        fail($sformatf("a head of tile %0d blocked past 255 cycles did not leave within 40 cycles of escape credits",
                       t));
    block_clusters(1'b0, 1'b0);
    wait_quiet(60, 4000);
    check_credits_at_rest();
    check_tagged_done();

    // Spike S waits marked behind two packets for tile t, A0 on the normal VC behind a blocked spike F and
    // A on the escape VC, with B and C following on the escape VC: F A0 A S B C. B empties the mask of
    // S's group at tile t, so S must take the route that A left and arrive. One input of every tile at a
    // time, because a cluster's sequences would queue behind each other in its tile, and four rounds,
    // which move S through every entry of the normal buffer of each input fed by a cluster.
    for (int round = 0; round < 4; round++) begin
      for (int d = 0; d < 4; d++) begin
        block_clusters(1'b1, 1'b0);
        for (int t = 0; t < LOCALS; t++)
          for (int n = 0; n < 8; n++)
            push_tagged(t, 2, 0, 0);
        cycles(30);
        for (int t = 0; t < LOCALS; t++) begin
          int source;
          int group;
          source = flow_source(t, d);
          group = flow_group(t, d);
          if (source >= LOCALS)
            continue;
          push_tagged(source, group, 0, 0);
          push_flit(source, config_flit(t, 3, 0, 0, group), 1'b0, 0);
          push_flit(source, config_flit(t, 3, 0, 0, group), 1'b1, 0);
          push_tagged(source, group, 0, 0);
          push_flit(source, config_flit(t, 0, (d == 0) ? 2 : 5 + d, 0, group), 1'b1, 0);
          push_flit(source, config_flit(t, 3, 0, 0, group), 1'b1, 0);
        end
        cycles(40);
        block_clusters(1'b0, 1'b0);
        wait_quiet(20, 4000);
        for (int t = 0; t < LOCALS; t++)
          push_flit(t, config_flit(t, 0, (d == 0) ? 2 : 5 + d, 'h210, 0), 1'b0, 0);
        wait_quiet(20, 4000);
      end
    end
    check_credits_at_rest();
    check_tagged_done();
  endtask

  // Main sequence

  initial begin : main
    real rst_release_ns;
    real link_release_ns;

    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    random_state = 32'h9E37_79B9 ^ seed;

    // every model variable is set here: gate-level runs start the bench from random values
    virus_watch = 1'b0;
    virus_first = 0;
    alternating_tags = 1'b0;
    random_payloads = 1'b0;
    window_on = 1'b0;
    clk_rises = 0;
    fifo_read.delete();
    drop_cycles = 0;
    drop_flits = 0;
    drop_pulses[0] = 0;
    drop_pulses[1] = 0;
    for (int i = 0; i < 4; i++)
      clk_before_link[i] = 0;
    for (int p = 0; p < PORTS; p++) begin
      send_queue[p].delete();
      since_send[p] = 0;
      sends[p] = 0;
      first_access[p] = 0;
      up_since[p] = 0;
      rx_up[p] = 1'b0;
      deliveries[p] = 0;
      last_delivery_cycle[p] = 0;
      dut_low[p] = 0;
      bench_low[p] = 0;
      up_now[p] = 1'b0;
      dut_ready_last[p] = 1'b0;
      calm[p] = 0;
      in_reset[p] = 0;
      reset_acted[p] = 1'b0;
      reset_age[p] = -1;
      stale_check[p] = 1'b0;
      drop_watch[p] = 1'b0;
      drop_fall[p] = -1;
      escape_pulses[p] = 0;
      last_flit[p] = '0;
      last_vc[p] = 1'b0;
      exempt[p] = 60;
      rise_cycle[p] = 0;
      gen_on[p] = 1'b0;
      gen_group[p][0] = '0;
      gen_group[p][1] = '0;
      gen_escape_every[p] = 0;
      gen_escape_only[p] = 1'b0;
      gen_rate[p] = 100;
      gen_count[p] = 0;
      lossy[p] = 1'b0;
      armed[p] = 1'b0;
      went_down[p] = 1'b0;
      reup[p] = 1'b0;
      dead_exit[p] = 1'b0;
      expect_exit_left[p] = 0;
      window_deliveries[p] = 0;
      window_payload[p] = '0;
      for (int b = 0; b < 40; b++)
        payload_changes[p][b] = 0;
      for (int e = 0; e < PORTS; e++)
        in_order_next[p][e] = 0;
      fifo_order[p].delete();
      for (int q = 0; q < SEQS; q++) begin
        seen[p][q] = '0;
        record[p][q] = '0;
      end
      for (int v = 0; v < 2; v++) begin
        tx_credit[p][v] = 0;
        rx_occ[p][v] = 0;
        rx_owed[p][v] = 0;
        rx_pulse[p][v] = 1'b0;
        rx_avail[p][v] = 0;
      end
      in_valid[p] = 1'b0;
      in_vc[p] = 1'b0;
      in_flit[p] = '0;
      out_credit[p] = '0;
      peer_ready[p] = 1'b0;
      hold_low[p] = 1 << 30;
      force_low[p] = 1'b0;
      pulse_low[p] = 0;
      since_release[p] = -1;
      seq_next[p] = 1;
      first_pulse_wait[p] = -1;
      for (int v = 0; v < 2; v++) begin
        credit_grant[p][v] = -1;
        drain_pct[p][v] = 100;
      end
      rx_cap[p][0] = (p < LOCALS) ? 8 : 15;
      rx_cap[p][1] = (p < LOCALS) ? 4 : 6;
    end

    case (test_name)
      "virus", "sustained": limit_ns = 40000.0;
      "stream": rx_cap[1][0] = 6;
      "link_idle": begin
        force_low[8] = 1'b1;
        dead_exit[8] = 1'b1;
      end
      "escape": rx_cap[2][1] = 4;
      "cluster_drop": begin
        for (int p = 0; p < LOCALS; p++) begin
          rx_cap[p][0] = 6;
          rx_cap[p][1] = 2;
        end
      end
      "random": begin
        for (int p = 0; p < PORTS; p++) begin
          rx_cap[p][0] = (p < LOCALS) ? 6 + int'(next_random() % 10) : 1 + int'(next_random() % 15);
          rx_cap[p][1] = 1 + int'(next_random() % 15);
        end
      end
      default: ;
    endcase
    if (limit_ns == 0.0)
      limit_ns = 30000.0;

    // Power-up reset, with each domain's peer models leaving reset with it. The reset runs use the shortest
    // pulse at a pin (four periods of its own clock): both pins in reset_fabric, link_rst_n alone in reset_link.
    ghost_on = 1'b1;
    rst_release_ns = 20.3;
    link_release_ns = 20.3;
    if (test_name == "reset_fabric")
      rst_release_ns = 4.0 * clk_period_ns;
    if (test_name == "reset_fabric" || test_name == "reset_link")
      link_release_ns = 4.0 * LINK_PERIOD_NS;
    fork
      begin
        #(rst_release_ns);
        rst_n = 1'b1;
        for (int p = 0; p < LOCALS; p++) begin
          since_release[p] = 0;
          hold_low[p] = READY_HOLD + 4;
        end
      end
      begin
        #(link_release_ns);
        link_rst_n = 1'b1;
        for (int p = LOCALS; p < PORTS; p++) begin
          since_release[p] = 0;
          hold_low[p] = READY_HOLD + 4;
        end
      end
    join
    wait_up(live_ports(), 400);
    check_ready_together(live_ports());
    ghost_on = 1'b0;

    case (test_name)
      "virus": test_virus();
      "sustained": test_virus(1'b1);
      "stream": test_stream();
      "ready_pulse": test_ready_pulse();
      "cluster_drop": test_cluster_drop();
      "link_idle": test_link_idle();
      "reset_fabric": test_reset(1'b0);
      "reset_link": test_reset(1'b1);
      "config": test_config("config");
      "tables": test_config("tables");
      "escape": test_escape();
      "random": test_random();
      "thresholds": test_thresholds();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", clk_cycles);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
