// Self-checking testbench of twite_tile, driven by the scripts in tests/cases
module tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 5;
  localparam int SCRIPT_WORDS = 32768;
  localparam int NORMAL_DEPTH = 4;
  localparam int ESCAPE_DEPTH = 2;
  localparam int READY_HOLD = 16;
  localparam int THRESHOLD_RESET = 32;
  localparam int PHASE_LIMIT = 40000;
  localparam int STALL_LIMIT = 3000;
  localparam int RUN_LIMIT = 120000;
  localparam int MAX_ERRORS = 8;

  // script operations
  localparam logic [7:0] OP_FLIT = 8'h01;
  localparam logic [7:0] OP_EXPECT = 8'h02;
  localparam logic [7:0] OP_PULSE = 8'h03;
  localparam logic [7:0] OP_ROUTER = 8'h10;
  localparam logic [7:0] OP_GRANT = 8'h11;
  localparam logic [7:0] OP_DRAIN = 8'h12;
  localparam logic [7:0] OP_PEER = 8'h13;
  localparam logic [7:0] OP_RESET = 8'h14;
  localparam logic [7:0] OP_THRESHOLD = 8'h15;
  localparam logic [7:0] OP_JUNK = 8'h16;
  localparam logic [7:0] OP_MEASURE = 8'h17;
  localparam logic [7:0] OP_END_PHASE = 8'h1F;
  localparam logic [7:0] OP_END = 8'hFF;

  // receiver drain modes
  localparam int DRAIN_ALWAYS = 0;
  localparam int DRAIN_BLOCKED = 1;
  localparam int DRAIN_HALF = 2;
  localparam int DRAIN_ESCAPE_ONLY = 3;
  localparam int DRAIN_NORMAL_ONLY = 4;
  localparam int DRAIN_QUARTER = 5;

  string port_name [PORTS] = '{"north", "south", "east", "west", "local"};

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [4:0] router_id = 5'd0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'd0;
  wire [3:0] scan_out;

  logic in_valid [PORTS];
  logic in_vc [PORTS];
  logic [47:0] in_flit [PORTS];
  wire [1:0] in_credit [PORTS];
  wire out_valid [PORTS];
  wire out_vc [PORTS];
  wire [47:0] out_flit [PORTS];
  logic [1:0] out_credit [PORTS];
  wire ready [PORTS];
  logic peer_ready [PORTS];

  twite_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .router_id(router_id),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .north_in_valid(in_valid[0]),
    .north_in_vc(in_vc[0]),
    .north_in_flit(in_flit[0]),
    .north_in_credit(in_credit[0]),
    .north_out_valid(out_valid[0]),
    .north_out_vc(out_vc[0]),
    .north_out_flit(out_flit[0]),
    .north_out_credit(out_credit[0]),
    .north_ready(ready[0]),
    .north_peer_ready(peer_ready[0]),
    .south_in_valid(in_valid[1]),
    .south_in_vc(in_vc[1]),
    .south_in_flit(in_flit[1]),
    .south_in_credit(in_credit[1]),
    .south_out_valid(out_valid[1]),
    .south_out_vc(out_vc[1]),
    .south_out_flit(out_flit[1]),
    .south_out_credit(out_credit[1]),
    .south_ready(ready[1]),
    .south_peer_ready(peer_ready[1]),
    .east_in_valid(in_valid[2]),
    .east_in_vc(in_vc[2]),
    .east_in_flit(in_flit[2]),
    .east_in_credit(in_credit[2]),
    .east_out_valid(out_valid[2]),
    .east_out_vc(out_vc[2]),
    .east_out_flit(out_flit[2]),
    .east_out_credit(out_credit[2]),
    .east_ready(ready[2]),
    .east_peer_ready(peer_ready[2]),
    .west_in_valid(in_valid[3]),
    .west_in_vc(in_vc[3]),
    .west_in_flit(in_flit[3]),
    .west_in_credit(in_credit[3]),
    .west_out_valid(out_valid[3]),
    .west_out_vc(out_vc[3]),
    .west_out_flit(out_flit[3]),
    .west_out_credit(out_credit[3]),
    .west_ready(ready[3]),
    .west_peer_ready(peer_ready[3]),
    .local_in_valid(in_valid[4]),
    .local_in_vc(in_vc[4]),
    .local_in_flit(in_flit[4]),
    .local_in_credit(in_credit[4]),
    .local_out_valid(out_valid[4]),
    .local_out_vc(out_vc[4]),
    .local_out_flit(out_flit[4]),
    .local_out_credit(out_credit[4]),
    .local_ready(ready[4]),
    .local_peer_ready(peer_ready[4])
  );

  // Clock
  real period_ns = 1.176;
  real drive_delay_ns;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay_ns = period_ns / 8.0;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // Script
  logic [95:0] script [SCRIPT_WORDS];
  int script_pointer;
  string test_name;
  int seed;

  // Run state
  int cycle;
  int phase;
  int phase_start;
  int errors;
  int last_progress;
  logic [31:0] lfsr;

  // Reset and ready tracking
  logic reset_driven_previous;
  int reset_cycles_left;
  int high_edges;
  bit seen_reset;

  // Sender models (bench to tile input)
  typedef struct {
    logic vc;
    logic exact;
    int not_before;
    logic [47:0] flit;
  } send_entry_t;
  // Fixed rings: Verilator 5.046 drops push_back into an unpacked array of queues inside a task
  localparam int SEND_SLOTS = 8192;
  send_entry_t send_fifo [PORTS][SEND_SLOTS];
  int send_head [PORTS];
  int send_tail [PORTS];
  int send_credit [PORTS][2];
  bit sender_up_previous [PORTS];
  int pulses_seen [PORTS][2];
  int flits_sent [PORTS][2];

  // Receiver models (tile output to bench)
  int grant [PORTS][2];
  int grant_active [PORTS][2];
  int occupancy [PORTS][2];
  int owed [PORTS][2];
  logic [1:0] pulse_next [PORTS];
  int tile_credit [PORTS][2];
  int drain_mode [PORTS];
  bit link_up_previous [PORTS];
  logic [47:0] out_flit_previous [PORTS];
  logic out_vc_previous [PORTS];

  // Junk driven while the tile must refuse transfers
  bit junk_active;
  logic [47:0] junk_flit;

  // Scoreboard
  int unsigned expect_count [logic [51:0]];
  int expect_left;
  bit phase_lossy;
  typedef struct {
    logic [47:0] flit;
    int vc;
  } exact_t;
  exact_t exact_out [int];
  bit pulse_strict [PORTS][2];
  bit pulse_expected [int];
  int last_sequence [int];
  logic [47:0] ordered_flit [int];
  int ordered_member [logic [51:0]];
  int ordered_next [PORTS];
  int ordered_count [PORTS];
  int sent_cycle [int];
  int threshold;

  // Timed controls of the phase
  logic [95:0] timed [$];

  // Figures
  bit measure_rate;
  bit measure_latency;
  int rate_first;
  int rate_last;
  int rate_flits;
  real rate_start_ns;
  real rate_end_ns;
  int latency_max;
  int checked_deliveries;
  int checked_exact;
  int checked_pulses;

  // Workload window: outputs busy in each cycle, and per output and bit the changes between consecutive flits
  logic [PORTS-1:0] busy_outputs [int];
  int window_flits [PORTS];
  logic [47:0] window_previous [PORTS];
  int bit_changes [PORTS][48];

  function automatic logic [7:0] field_op(logic [95:0] word);
    return word[95:88];
  endfunction

  task automatic fail(string reason);
    errors++;
    $display("BENCH FAIL %s (test %s, cycle %0d, phase %0d, phase cycle %0d)", reason, test_name, cycle, phase,
             cycle - phase_start);
    if (errors >= MAX_ERRORS) begin
      $finish;
    end
  endtask

  function automatic logic [31:0] random_word();
    lfsr = lfsr ^ (lfsr << 13);
    lfsr = lfsr ^ (lfsr >> 17);
    lfsr = lfsr ^ (lfsr << 5);
    return lfsr;
  endfunction

  function automatic int depth_of(int vc);
    return vc == 0 ? NORMAL_DEPTH : ESCAPE_DEPTH;
  endfunction

  // Tags of generated spikes: payload[39] set means the whole payload is inverted
  function automatic logic [39:0] plain_payload(logic [47:0] flit);
    return flit[39] ? ~flit[39:0] : flit[39:0];
  endfunction

  function automatic int tag_of(logic [47:0] flit);
    logic [39:0] plain;
    plain = plain_payload(flit);
    return int'({plain[38:36], plain[35], plain[34:19]});
  endfunction

  // The workload's flits name no input as their source. They carry no tag, since every flit of a cycle
  // has the same payload, and each one is expected at an exact cycle instead.
  function automatic bit has_tag(logic [47:0] flit);
    logic [39:0] plain;
    plain = plain_payload(flit);
    return flit[41:40] != 2'd1 && int'(plain[38:36]) < PORTS;
  endfunction

  // Delivery of one flit at an output
  task automatic deliver(int port, logic vc, logic [47:0] flit);
    logic [51:0] key;
    int tag;
    int source;
    int source_vc;
    int sequence_number;
    int order_key;
    int latency;

    key = {port[3:0], flit};
    if (ordered_member.exists(key) && ordered_member[key] > 0) begin
      if (ordered_flit[(port << 16) | ordered_next[port]] !== flit) begin
        fail($sformatf("%s delivers %012h ahead of %012h", port_name[port], flit,
                       ordered_flit[(port << 16) | ordered_next[port]]));
      end
      ordered_member[key] = ordered_member[key] - 1;
      ordered_next[port]++;
    end
    if (expect_count.exists(key) && expect_count[key] > 0) begin
      expect_count[key] = expect_count[key] - 1;
      expect_left--;
      checked_deliveries++;
      last_progress = cycle;
    end else begin
      fail($sformatf("unexpected flit %012h vc %0d at %s", flit, vc, port_name[port]));
    end

    if (!has_tag(flit)) begin
      return;
    end
    tag = tag_of(flit);
    source = (tag >> 17) & 7;
    source_vc = (tag >> 16) & 1;
    sequence_number = tag & 16'hFFFF;
    if (!sent_cycle.exists(tag)) begin
      return;
    end

    // Order per source input and VC
    order_key = (port * 8 + source) * 2 + source_vc;
    if (last_sequence.exists(order_key) && last_sequence[order_key] >= sequence_number) begin
      fail($sformatf("%s delivers %012h (from %s vc %0d, sequence %0d) after sequence %0d", port_name[port], flit,
                     port_name[source], source_vc, sequence_number, last_sequence[order_key]));
    end
    last_sequence[order_key] = sequence_number;

    // Latency and VC rules
    latency = cycle - sent_cycle[tag];
    if (latency < 2) begin
      fail($sformatf("%s delivers %012h %0d cycles after the input pins", port_name[port], flit, latency));
    end
    if (measure_latency && latency > latency_max) begin
      latency_max = latency;
    end
    if (source_vc == 1 && vc != 1'b1) begin
      fail($sformatf("escape flit %012h leaves %s on the normal VC", flit, port_name[port]));
    end
    if (source_vc == 0 && vc == 1'b1 && latency < threshold + 2) begin
      fail($sformatf("%012h escapes at %s after %0d cycles with threshold %0d", flit, port_name[port], latency,
                     threshold));
    end
  endtask

  // Outputs of the current cycle against the bench state of the previous one
  task automatic check_outputs();
    int phase_cycle;
    bit reset_seen;
    logic ready_now;
    phase_cycle = cycle - phase_start;
    reset_seen = (reset_driven_previous == 1'b0);

    // The RTL ties scan_out low and a scan-inserted netlist drives it from
    // the last flop of each chain, so only a known level is required.
    if (reset_seen && $isunknown(scan_out)) begin
      fail($sformatf("scan_out is %b", scan_out));
    end

    ready_now = ready[0];
    for (int p = 1; p < PORTS; p++) begin
      if (ready[p] !== ready_now) begin
        fail($sformatf("%s_ready differs from north_ready", port_name[p]));
      end
    end

    // Ready hold after reset
    if (reset_seen) begin
      high_edges = 0;
      seen_reset = 1'b1;
    end else if (high_edges < 1000) begin
      high_edges++;
    end
    if (seen_reset) begin
      if (ready_now !== (high_edges >= READY_HOLD)) begin
        fail($sformatf("ready is %b with rst_n high for %0d cycles", ready_now, high_edges));
      end
    end

    for (int p = 0; p < PORTS; p++) begin
      if (reset_seen) begin
        if (out_valid[p] !== 1'b0 || out_vc[p] !== 1'b0 || out_flit[p] !== 48'd0 || in_credit[p] !== 2'd0) begin
          fail($sformatf("%s outputs not at their reset values in reset", port_name[p]));
        end
      end

      // Credit pulses from the tile
      for (int v = 0; v < 2; v++) begin
        if (in_credit[p][v] === 1'b1) begin
          if (!sender_up_previous[p]) begin
            fail($sformatf("%s_in_credit[%0d] pulses while the link was down", port_name[p], v));
          end
          pulses_seen[p][v]++;
          last_progress = cycle;
        end else if (in_credit[p][v] !== 1'b0) begin
          fail($sformatf("%s_in_credit[%0d] is unknown", port_name[p], v));
        end
        if (pulse_strict[p][v]) begin
          checked_pulses++;
          if ((in_credit[p][v] === 1'b1) != pulse_expected.exists(((p * 2 + v) << 20) | phase_cycle)) begin
            fail($sformatf("%s_in_credit[%0d] is %b, expected %b", port_name[p], v, in_credit[p][v],
                           pulse_expected.exists(((p * 2 + v) << 20) | phase_cycle)));
          end
        end
      end

      // Flits from the tile
      if (out_valid[p] === 1'b1) begin
        int v;
        v = int'(out_vc[p]);
        if (!link_up_previous[p]) begin
          fail($sformatf("%s sends while the link was down", port_name[p]));
        end
        if (tile_credit[p][v] <= 0) begin
          fail($sformatf("%s sends on VC %0d without a credit", port_name[p], v));
        end
        if (v == 1 && tile_credit[p][0] > 0 && has_tag(out_flit[p]) && ((tag_of(out_flit[p]) >> 16) & 1) == 0) begin
          fail($sformatf("%s sends %012h on the escape VC with a normal credit free", port_name[p], out_flit[p]));
        end
        tile_credit[p][v]--;
        occupancy[p][v]++;
        if (occupancy[p][v] > grant_active[p][v]) begin
          fail($sformatf("%s overflows the receiver on VC %0d", port_name[p], v));
        end
        deliver(p, out_vc[p], out_flit[p]);
        if (measure_rate) begin
          if (rate_flits == 0) begin
            rate_first = cycle;
            rate_start_ns = $realtime - drive_delay_ns;
          end
          rate_flits++;
          rate_last = cycle;
          rate_end_ns = $realtime - drive_delay_ns + period_ns;
          if (window_flits[p] > 0) begin
            for (int b = 0; b < 48; b++) begin
              if (out_flit[p][b] != window_previous[p][b]) begin
                bit_changes[p][b]++;
              end
            end
          end
          window_flits[p]++;
          window_previous[p] = out_flit[p];
        end
      end else if (out_valid[p] !== 1'b0) begin
        fail($sformatf("%s_out_valid is unknown", port_name[p]));
      end else if (!reset_seen) begin
        if (out_flit[p] !== out_flit_previous[p] || out_vc[p] !== out_vc_previous[p]) begin
          fail($sformatf("%s_out_flit or out_vc changes while out_valid is low", port_name[p]));
        end
      end

      if (exact_out.exists((p << 20) | phase_cycle)) begin
        exact_t want;
        want = exact_out[(p << 20) | phase_cycle];
        if (out_valid[p] !== 1'b1 || out_flit[p] !== want.flit || (want.vc != 255 && int'(out_vc[p]) != want.vc)) begin
          fail($sformatf("%s expected %012h vc %0d, sees valid %b flit %012h vc %b", port_name[p], want.flit,
                         want.vc, out_valid[p], out_flit[p], out_vc[p]));
        end
        exact_out.delete((p << 20) | phase_cycle);
        checked_exact++;
      end

      // Tile credit counter for the next cycle
      if (link_up_previous[p]) begin
        for (int v = 0; v < 2; v++) begin
          tile_credit[p][v] += int'(out_credit[p][v]);
        end
      end else begin
        tile_credit[p][0] = 0;
        tile_credit[p][1] = 0;
      end

      out_flit_previous[p] = out_flit[p];
      out_vc_previous[p] = out_vc[p];
    end

    if (measure_rate) begin
      logic [PORTS-1:0] busy;
      for (int p = 0; p < PORTS; p++) begin
        busy[p] = out_valid[p] === 1'b1;
      end
      busy_outputs[cycle] = busy;
    end
  endtask

  // Timed controls
  task automatic run_timed();
    int phase_cycle;
    phase_cycle = cycle - phase_start;
    for (int i = 0; i < timed.size(); i++) begin
      logic [95:0] word;
      word = timed[i];
      if (int'(word[71:56]) != phase_cycle) begin
        continue;
      end
      case (field_op(word))
        OP_DRAIN: drain_mode[word[87:80]] = int'(word[3:0]);
        OP_PEER: begin
          for (int p = 0; p < PORTS; p++) begin
            peer_ready[p] = word[p];
          end
        end
        OP_RESET: begin
          reset_cycles_left = int'(word[15:0]);
          start_reset();
        end
        OP_THRESHOLD: threshold = int'(word[7:0]);
        OP_JUNK: begin
          junk_active = 1'b1;
          junk_flit = word[47:0];
        end
        default: fail($sformatf("bad timed control %024h", word));
      endcase
      timed.delete(i);
      i--;
    end
  endtask

  task automatic clear_ordered();
    ordered_flit.delete();
    ordered_member.delete();
    for (int p = 0; p < PORTS; p++) begin
      ordered_next[p] = 0;
      ordered_count[p] = 0;
    end
  endtask

  // Everything in flight is lost in a reset, so the phase becomes lossy
  task automatic start_reset();
    for (int p = 0; p < PORTS; p++) begin
      send_head[p] = send_tail[p];
    end
    expect_count.delete();
    expect_left = 0;
    exact_out.delete();
    pulse_expected.delete();
    for (int p = 0; p < PORTS; p++) begin
      pulse_strict[p][0] = 1'b0;
      pulse_strict[p][1] = 1'b0;
    end
    last_sequence.delete();
    clear_ordered();
    phase_lossy = 1'b1;
    threshold = THRESHOLD_RESET;
  endtask

  // Inputs for the current cycle
  task automatic drive_inputs();
    int phase_cycle;
    phase_cycle = cycle - phase_start;

    if (reset_cycles_left > 0) begin
      rst_n = 1'b0;
      reset_cycles_left--;
    end else begin
      rst_n = 1'b1;
    end

    for (int p = 0; p < PORTS; p++) begin
      bit up;
      logic [1:0] freed;
      up = (ready[p] === 1'b1) && peer_ready[p];

      // Receiver: grant on coming up, drain, owed credits
      if (!peer_ready[p]) begin
        occupancy[p][0] = 0;
        occupancy[p][1] = 0;
      end
      freed = 2'b00;
      for (int v = 0; v < 2; v++) begin
        bit drain;
        logic [31:0] dice;
        dice = random_word();
        case (drain_mode[p])
          DRAIN_ALWAYS: drain = 1'b1;
          DRAIN_BLOCKED: drain = 1'b0;
          DRAIN_HALF: drain = dice[7];
          DRAIN_ESCAPE_ONLY: drain = (v == 1);
          DRAIN_NORMAL_ONLY: drain = (v == 0);
          DRAIN_QUARTER: drain = (dice[9:8] == 2'b00);
          default: drain = 1'b1;
        endcase
        if (drain && occupancy[p][v] > 0) begin
          occupancy[p][v]--;
          freed[v] = 1'b1;
        end
      end
      for (int v = 0; v < 2; v++) begin
        // The grant on coming up already counts a slot drained in this cycle
        if (up && !link_up_previous[p]) begin
          grant_active[p][v] = grant[p][v];
          owed[p][v] = grant[p][v] - occupancy[p][v];
          freed[v] = 1'b0;
        end
        if (up) begin
          out_credit[p][v] = pulse_next[p][v];
          pulse_next[p][v] = (owed[p][v] + int'(freed[v])) != 0;
          owed[p][v] = owed[p][v] + int'(freed[v]) - int'(pulse_next[p][v]);
        end else begin
          out_credit[p][v] = 1'b0;
          pulse_next[p][v] = 1'b0;
          owed[p][v] = 0;
        end
      end

      // Credit conservation on the output link: tile counter, pulses on the wire and in the register,
      // buffered flits and owed credits add up to the grant
      if (up && link_up_previous[p]) begin
        for (int v = 0; v < 2; v++) begin
          int total;
          total = tile_credit[p][v] + int'(out_credit[p][v]) + int'(pulse_next[p][v]) + occupancy[p][v] + owed[p][v];
          if (total != grant_active[p][v]) begin
            fail($sformatf("%s output credits add up to %0d, not %0d, on VC %0d", port_name[p], total,
                           grant_active[p][v], v));
          end
        end
      end
      link_up_previous[p] = up;

      // Sender
      if (!up) begin
        send_credit[p][0] = 0;
        send_credit[p][1] = 0;
      end
      in_valid[p] = 1'b0;
      if (junk_active && ready[p] !== 1'b1) begin
        in_valid[p] = 1'b1;
        in_vc[p] = cycle[0];
        in_flit[p] = junk_flit ^ {42'd0, cycle[5:0]};
      end else if (up && send_tail[p] != send_head[p]) begin
        send_entry_t head;
        head = send_fifo[p][send_head[p] % SEND_SLOTS];
        if (phase_cycle >= head.not_before && send_credit[p][head.vc] > 0) begin
          if (head.exact && phase_cycle != head.not_before) begin
            fail($sformatf("%s flit %012h sent in phase cycle %0d, not %0d (no credit)", port_name[p], head.flit,
                           phase_cycle, head.not_before));
          end
          in_valid[p] = 1'b1;
          in_vc[p] = head.vc;
          in_flit[p] = head.flit;
          send_credit[p][head.vc]--;
          flits_sent[p][head.vc]++;
          if (has_tag(head.flit)) begin
            sent_cycle[tag_of(head.flit)] = cycle;
          end
          send_head[p]++;
          last_progress = cycle;
        end else if (head.exact && phase_cycle > head.not_before) begin
          fail($sformatf("%s flit %012h not sent in phase cycle %0d (no credit)", port_name[p], head.flit,
                         head.not_before));
          send_fifo[p][send_head[p] % SEND_SLOTS].exact = 1'b0;
        end
      end

      // Pulses seen this cycle count from the next one
      for (int v = 0; v < 2; v++) begin
        if (up && in_credit[p][v] === 1'b1) begin
          send_credit[p][v]++;
          if (send_credit[p][v] > depth_of(v)) begin
            fail($sformatf("%s_in_credit returns more than %0d credits on VC %0d", port_name[p], depth_of(v), v));
          end
        end
      end
      sender_up_previous[p] = up;
    end

    if (junk_active && ready[0] === 1'b1) begin
      junk_active = 1'b0;
    end
    reset_driven_previous = rst_n;
  endtask

  bit trace;

  task automatic trace_line();
    string line;
    line = $sformatf("%0d/%0d rst %b rdy %b |", cycle, cycle - phase_start, rst_n, ready[0]);
    for (int p = 0; p < PORTS; p++) begin
      line = {line, $sformatf(" %s in %b%0d:%012h cr %b%b out %b%0d:%012h oc %b%b |", port_name[p].substr(0, 0),
                              in_valid[p], in_vc[p], in_flit[p], in_credit[p][1], in_credit[p][0], out_valid[p],
                              out_vc[p], out_flit[p], out_credit[p][1], out_credit[p][0])};
    end
    $display("%s", line);
  endtask

  task automatic step();
    @(posedge clk);
    #(drive_delay_ns);
    cycle++;
    check_outputs();
    run_timed();
    drive_inputs();
    if (trace) begin
      trace_line();
    end
    if (cycle > RUN_LIMIT) begin
      fail("run watchdog");
      $finish;
    end
  endtask

  // Load one phase of the script
  task automatic load_phase(output bit last, output int settle, output bit chain);
    last = 1'b0;
    settle = 16;
    chain = 1'b0;
    phase_lossy = 1'b0;
    forever begin
      logic [95:0] word;
      if (script_pointer >= SCRIPT_WORDS) begin
        fail("script without an end");
        last = 1'b1;
        return;
      end
      word = script[script_pointer];
      script_pointer++;
      if ($isunknown(word)) begin
        fail("script word unknown");
        last = 1'b1;
        return;
      end
      case (field_op(word))
        OP_FLIT: begin
          int port;
          port = int'(word[87:80]);
          if (send_tail[port] - send_head[port] >= SEND_SLOTS) begin
            fail("sender ring full");
          end
          send_fifo[port][send_tail[port] % SEND_SLOTS].vc = word[72];
          send_fifo[port][send_tail[port] % SEND_SLOTS].exact = word[48];
          send_fifo[port][send_tail[port] % SEND_SLOTS].not_before = int'(word[71:56]);
          send_fifo[port][send_tail[port] % SEND_SLOTS].flit = word[47:0];
          send_tail[port]++;
        end
        OP_EXPECT: begin
          logic [51:0] key;
          key = {word[83:80], word[47:0]};
          if (expect_count.exists(key)) begin
            expect_count[key] = expect_count[key] + 1;
          end else begin
            expect_count[key] = 1;
          end
          expect_left++;
          if (word[49]) begin
            int port;
            port = int'(word[87:80]);
            ordered_flit[(port << 16) | ordered_count[port]] = word[47:0];
            ordered_count[port]++;
            if (ordered_member.exists(key)) begin
              ordered_member[key] = ordered_member[key] + 1;
            end else begin
              ordered_member[key] = 1;
            end
          end
          if (word[48]) begin
            exact_t want;
            want.flit = word[47:0];
            want.vc = int'(word[79:72]);
            exact_out[(int'(word[87:80]) << 20) | int'(word[71:56])] = want;
          end
        end
        OP_PULSE: begin
          pulse_strict[word[87:80]][word[72]] = 1'b1;
          pulse_expected[((int'(word[87:80]) * 2 + int'(word[72])) << 20) | int'(word[71:56])] = 1'b1;
        end
        OP_ROUTER: router_id = word[4:0];
        OP_GRANT: begin
          grant[word[87:80]][0] = int'(word[3:0]);
          grant[word[87:80]][1] = int'(word[11:8]);
        end
        OP_DRAIN, OP_PEER, OP_RESET, OP_THRESHOLD, OP_JUNK: timed.push_back(word);
        OP_MEASURE: begin
          measure_rate = word[0];
          measure_latency = word[1];
        end
        OP_END_PHASE: begin
          phase_lossy = word[48];
          chain = word[49];
          settle = int'(word[15:0]);
          return;
        end
        OP_END: begin
          last = 1'b1;
          return;
        end
        default: begin
          fail($sformatf("bad script word %024h", word));
          last = 1'b1;
          return;
        end
      endcase
    end
  endtask

  function automatic bit senders_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (send_tail[p] != send_head[p]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Run one phase to its end and check that every credit came back. A chained phase ends as soon as its
  // timed controls have run, so that the next phase can queue flits for the first cycle after a reset.
  task automatic run_phase(int settle, bit chain);
    phase_start = cycle + 1;
    last_progress = cycle;
    for (int p = 0; p < PORTS; p++) begin
      pulses_seen[p][0] = 0;
      pulses_seen[p][1] = 0;
      flits_sent[p][0] = 0;
      flits_sent[p][1] = 0;
    end
    forever begin
      step();
      if (chain && timed.size() == 0) begin
        phase++;
        return;
      end
      if (senders_idle() && timed.size() == 0 && reset_cycles_left == 0 && !junk_active && ready[0] === 1'b1
          && (expect_left == 0 || phase_lossy)) begin
        break;
      end
      if (cycle - phase_start > PHASE_LIMIT) begin
        fail("phase watchdog");
        $finish;
      end
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no progress for %0d cycles with %0d deliveries outstanding", STALL_LIMIT, expect_left));
        $finish;
      end
    end
    repeat (settle) step();

    if (expect_left != 0 && !phase_lossy) begin
      fail($sformatf("%0d expected deliveries missing", expect_left));
    end
    if (exact_out.size() != 0) begin
      fail($sformatf("%0d timed expectations not reached", exact_out.size()));
    end
    foreach (pulse_expected[key]) begin
      if ((key & 20'hFFFFF) > cycle - phase_start) begin
        fail("timed credit pulse beyond the end of the phase");
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (sender_up_previous[p]) begin
        for (int v = 0; v < 2; v++) begin
          if (send_credit[p][v] != depth_of(v)) begin
            fail($sformatf("%s input holds %0d of %0d credits on VC %0d after %0d flits and %0d pulses",
                           port_name[p], send_credit[p][v], depth_of(v), v, flits_sent[p][v],
                           pulses_seen[p][v]));
          end
        end
      end
    end

    if (measure_rate) begin
      int span;
      longint centi_gbps;
      int idle [PORTS];
      int idle_total;
      int first_idle_port;
      int first_idle_cycle;
      string counts;
      int pairs;
      int short_bits;
      int fewest_bit;

      // Window from the first to the last flit at any output
      if (rate_flits == 0) begin
        fail("no flit leaves the tile in the workload");
        rate_first = 0;
        rate_last = -1;
      end
      span = rate_last - rate_first + 1;

      // Idle outputs
      idle_total = 0;
      first_idle_port = -1;
      first_idle_cycle = -1;
      for (int p = 0; p < PORTS; p++) begin
        idle[p] = 0;
      end
      for (int c = rate_first; c <= rate_last; c++) begin
        for (int p = 0; p < PORTS; p++) begin
          if (!busy_outputs.exists(c) || !busy_outputs[c][p]) begin
            if (idle_total == 0) begin
              first_idle_port = p;
              first_idle_cycle = c;
            end
            idle[p]++;
            idle_total++;
          end
        end
      end

      if (span > 0) begin
        centi_gbps = (longint'(rate_flits) * 48 * 85) / longint'(span);
        $display("INFO workload window cycles %0d to %0d (%0d cycles), %0d flits, %0d idle output-cycles", rate_first,
                 rate_last, span, rate_flits, idle_total);
        $display("FIGURE router_gbps %0d.%02d", centi_gbps / 100, centi_gbps % 100);
        $display("FIGURE workload_start_ns %0.3f", rate_start_ns);
        $display("FIGURE workload_end_ns %0.3f", rate_end_ns);
      end
      if (idle_total > 0) begin
        fail($sformatf("%s idle in cycle %0d of the workload window, %0d idle output-cycles",
                       port_name[first_idle_port], first_idle_cycle, idle_total));
      end

      // Bit changes between consecutive flits of each output. The local output keeps the group ID, which
      // the workload holds below 16 to fit any table depth, so bits 47:46 there are left out.
      for (int p = 0; p < PORTS; p++) begin
        pairs = window_flits[p] - 1;
        counts = "";
        short_bits = 0;
        fewest_bit = -1;
        for (int b = 47; b >= 0; b--) begin
          counts = {counts, $sformatf(" %0d", bit_changes[p][b])};
          if (p == 4 && b >= 46) begin
            continue;
          end
          if (bit_changes[p][b] < pairs) begin
            short_bits++;
            if (fewest_bit < 0 || bit_changes[p][b] < bit_changes[p][fewest_bit]) begin
              fewest_bit = b;
            end
          end
        end
        $display("INFO workload %s: %0d flits, %0d idle cycles, changes in %0d flit pairs by bit 47 to 0:%s",
                 port_name[p], window_flits[p], idle[p], pairs, counts);
        if (pairs < 1) begin
          fail($sformatf("%s sends %0d flits in the workload, too few to judge its bit changes", port_name[p],
                         window_flits[p]));
        end else if (short_bits > 0) begin
          fail($sformatf("%s_out_flit[%0d] changes in %0d of %0d consecutive flit pairs, %0d bits short",
                         port_name[p], fewest_bit, bit_changes[p][fewest_bit], pairs, short_bits));
        end
      end

      busy_outputs.delete();
      measure_rate = 1'b0;
    end
    if (measure_latency) begin
      $display("FIGURE hop_latency_cycles %0d", latency_max);
      measure_latency = 1'b0;
    end

    expect_count.delete();
    expect_left = 0;
    clear_ordered();
    pulse_expected.delete();
    for (int p = 0; p < PORTS; p++) begin
      pulse_strict[p][0] = 1'b0;
      pulse_strict[p][1] = 1'b0;
    end
    phase++;
  endtask

  initial begin
    string file_name;
    bit last;
    bit chain;
    int settle;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    lfsr = 32'h9E3779B9 ^ seed;
    file_name = (test_name == "random") ? $sformatf("tests/cases/tile_random_%0d.hex", seed)
                                        : $sformatf("tests/cases/tile_%s.hex", test_name);
    for (int i = 0; i < SCRIPT_WORDS; i++) begin
      script[i] = {8'hFF, 88'd0};
    end
    script[0] = 'x;
    $readmemh(file_name, script);
    if ($isunknown(script[0])) begin
      $display("BENCH FAIL cannot read %s", file_name);
      $finish;
    end

    cycle = 0;
    phase = 0;
    phase_start = 1;
    errors = 0;
    threshold = THRESHOLD_RESET;
    reset_cycles_left = 4;
    reset_driven_previous = 1'b0;
    seen_reset = 1'b0;
    high_edges = 0;
    junk_active = 1'b0;
    measure_rate = 1'b0;
    measure_latency = 1'b0;
    rate_flits = 0;
    latency_max = 0;
    checked_deliveries = 0;
    checked_exact = 0;
    checked_pulses = 0;
    expect_left = 0;
    for (int p = 0; p < PORTS; p++) begin
      in_valid[p] = 1'b0;
      in_vc[p] = 1'b0;
      in_flit[p] = 48'd0;
      out_credit[p] = 2'b00;
      peer_ready[p] = 1'b1;
      pulse_next[p] = 2'b00;
      drain_mode[p] = DRAIN_ALWAYS;
      send_head[p] = 0;
      send_tail[p] = 0;
      ordered_next[p] = 0;
      ordered_count[p] = 0;
      link_up_previous[p] = 1'b0;
      sender_up_previous[p] = 1'b0;
      out_flit_previous[p] = 48'd0;
      out_vc_previous[p] = 1'b0;
      for (int v = 0; v < 2; v++) begin
        send_credit[p][v] = 0;
        grant[p][v] = 15;
        grant_active[p][v] = 15;
        occupancy[p][v] = 0;
        owed[p][v] = 0;
        tile_credit[p][v] = 0;
      end
      window_flits[p] = 0;
      window_previous[p] = 48'd0;
      for (int b = 0; b < 48; b++) begin
        bit_changes[p][b] = 0;
      end
    end
    rst_n = 1'b0;
    script_pointer = 0;

    forever begin
      load_phase(last, settle, chain);
      if (last) begin
        break;
      end
      run_phase(settle, chain);
    end

    if (errors == 0) begin
      $display("tile_tb %s: %0d phases, %0d cycles, %0d deliveries checked, %0d at an exact cycle, %0d pulse cycles",
               test_name, phase, cycle, checked_deliveries, checked_exact, checked_pulses);
      $display("BENCH PASS");
    end
    $finish;
  end

  // Hang guard independent of the phase loop
  initial begin
    #(1.0e6);
    $display("BENCH FAIL simulation time watchdog");
    $finish;
  end
endmodule
