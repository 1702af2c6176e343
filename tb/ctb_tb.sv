// Mridangam-CTB testbench

`timescale 1ns/1ps

module ctb_tb;

  import ctb_model_pkg::*;
  import ctb_bench_pkg::*;

  localparam real RX_HALF_NS = 1.28;
  localparam real RX_PERIOD_NS = 2.56;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_BURST = 3;

  // clocks and resets
  real period_ns = 1.0;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [3:0] rx_clk = 4'b0;
  logic [3:0] rx_rst_n = 4'b0;
  bit rx_run [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  bit core_run = 1'b1;
  real rx_phase_ns [4] = '{0.11, 0.77, 1.53, 2.29};
  longint cycle = 0;

  // MAC streams
  logic rx_tvalid [4];
  logic [255:0] rx_tdata [4];
  logic [31:0] rx_tkeep [4];
  logic rx_tlast [4];
  logic rx_tuser [4];

  // X-engine stream
  logic xe_tvalid;
  logic xe_tready = 1'b1;
  logic [511:0] xe_tdata;
  logic xe_tlast;
  logic [41:0] xe_tuser;

  // register port
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic [31:0] reg_rdata;

  // scan
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_enable = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  ctb_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .rx_clk0     (rx_clk[0]),
    .rx0_rst_n   (rx_rst_n[0]),
    .rx0_tvalid  (rx_tvalid[0]),
    .rx0_tdata   (rx_tdata[0]),
    .rx0_tkeep   (rx_tkeep[0]),
    .rx0_tlast   (rx_tlast[0]),
    .rx0_tuser   (rx_tuser[0]),
    .rx_clk1     (rx_clk[1]),
    .rx1_rst_n   (rx_rst_n[1]),
    .rx1_tvalid  (rx_tvalid[1]),
    .rx1_tdata   (rx_tdata[1]),
    .rx1_tkeep   (rx_tkeep[1]),
    .rx1_tlast   (rx_tlast[1]),
    .rx1_tuser   (rx_tuser[1]),
    .rx_clk2     (rx_clk[2]),
    .rx2_rst_n   (rx_rst_n[2]),
    .rx2_tvalid  (rx_tvalid[2]),
    .rx2_tdata   (rx_tdata[2]),
    .rx2_tkeep   (rx_tkeep[2]),
    .rx2_tlast   (rx_tlast[2]),
    .rx2_tuser   (rx_tuser[2]),
    .rx_clk3     (rx_clk[3]),
    .rx3_rst_n   (rx_rst_n[3]),
    .rx3_tvalid  (rx_tvalid[3]),
    .rx3_tdata   (rx_tdata[3]),
    .rx3_tkeep   (rx_tkeep[3]),
    .rx3_tlast   (rx_tlast[3]),
    .rx3_tuser   (rx_tuser[3]),
    .xe_tvalid   (xe_tvalid),
    .xe_tready   (xe_tready),
    .xe_tdata    (xe_tdata),
    .xe_tlast    (xe_tlast),
    .xe_tuser    (xe_tuser),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_enable (scan_enable),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // clocks

  // Stop core_clk low like the rx clocks, so a scan test can hand the trees to scan_clk.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (core_clk || core_run) begin
        core_clk = ~core_clk;
      end
    end
  end

  ctb_board board = new();

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge core_clk) begin
    board.cycle = cycle;
  end

  // Stop an rx clock low, so its edges stay on their grid when it restarts.
  for (genvar l = 0; l < 4; l++) begin : g_rx_clock
    initial begin
      #(rx_phase_ns[l]);
      forever begin
        #(RX_HALF_NS);
        if (rx_clk[l] || rx_run[l]) begin
          rx_clk[l] = ~rx_clk[l];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // verdict

  string test_name = "workload";
  int seed = 1;

  function automatic void fail(string text);
    board.fail(text);
  endfunction

  task automatic finish_bench();
    if (board.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", board.errors, test_name);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // MAC drivers

  bit tx_busy [4];
  bit tx_through_reset [4];
  int tx_beat [4] = '{-1, -1, -1, -1};
  int tx_index [4] = '{-1, -1, -1, -1};
  int tx_commits [4] = '{0, 0, 0, 0};
  longint last_beat = 0;

  for (genvar l = 0; l < 4; l++) begin : g_mac
    initial begin
      item_t item;
      int beat;
      int idle_left;
      int index;
      bit gap;
      rx_tvalid[l] = 1'b0;
      rx_tdata[l] = '0;
      rx_tkeep[l] = '0;
      rx_tlast[l] = 1'b0;
      rx_tuser[l] = 1'b0;
      tx_busy[l] = 1'b0;
      index = -1;
      beat = 0;
      idle_left = 0;
      forever begin
        @(negedge rx_clk[l]);
        gap = 1'b1;

        // drop the packet that a receive reset cuts
        if (!rx_rst_n[l] && !tx_through_reset[l]) begin
          if (tx_busy[l] && index >= 0 && beat > 0) begin
            board.packet_log[index].kind = KIND_LOST;
            board.packet_log[index].t_commit = cycle;
          end
          tx_busy[l] = 1'b0;
          tx_beat[l] = -1;
        end else begin
          // take the next item
          while (!tx_busy[l] && board.tx_queue[l].size() > 0) begin
            item = board.tx_queue[l][0];
            if (item.not_before > cycle) begin
              break;
            end
            void'(board.tx_queue[l].pop_front());
            if (item.deadline < cycle) begin
              continue;
            end
            tx_busy[l] = 1'b1;
            beat = 0;
            idle_left = item.idle;
            index = -1;
          end

          if (tx_busy[l]) begin
            if (idle_left > 0) begin
              idle_left--;
              if (idle_left == 0 && item.beats == 0) begin
                tx_busy[l] = 1'b0;
              end
            end else if (item.beats == 0) begin
              tx_busy[l] = 1'b0;
            end else if (item.gaps && beat > 0 && $urandom_range(3) == 0) begin
              gap = 1'b1;
            end else begin
              gap = 1'b0;
              rx_tvalid[l] = 1'b1;
              last_beat = cycle;
              rx_tdata[l] = beat_data(item.packet, beat);
              rx_tkeep[l] = (beat == item.keep_beat) ? 32'hFFFF_FFFF ^ (32'h1 << (item.packet.data_id % 32)) : 32'hFFFF_FFFF;
              rx_tlast[l] = (beat == item.beats - 1);
              rx_tuser[l] = (beat == item.user_beat);
              tx_beat[l] = beat;
              if (beat == 0) begin
                item.packet.kind = item_kind(item);
                item.packet.t_head = cycle;
                board.packet_log.push_back(item.packet);
                board.log_head_ns.push_back($realtime);
                board.log_end_ns.push_back(0.0);
                index = board.packet_log.size() - 1;
                tx_index[l] = index;
              end
              beat++;
              if (beat == item.beats) begin
                board.packet_log[index].t_commit = cycle;
                board.log_end_ns[index] = $realtime + RX_PERIOD_NS;
                tx_commits[l]++;
                tx_busy[l] = 1'b0;
              end
            end
          end
        end

        if (gap) begin
          rx_tvalid[l] = 1'b0;
          rx_tlast[l] = 1'b0;
          rx_tuser[l] = 1'b0;
          rx_tdata[l] = {8{32'hDEAD_0000 | cycle[15:0]}};
          rx_tkeep[l] = '0;
          if (!tx_busy[l] || idle_left > 0) begin
            tx_beat[l] = -1;
          end
        end
      end
    end
  end

  // While beats run through a receive reset, a packet with a beat sampled in the reset is
  // lost, and one with beats after it too leaves a remainder.
  for (genvar l = 0; l < 4; l++) begin : g_reset_marker
    always @(posedge rx_clk[l]) begin
      if (tx_through_reset[l] && rx_tvalid[l] && tx_index[l] >= 0) begin
        if (!rx_rst_n[l]) begin
          board.packet_log[tx_index[l]].kind = KIND_LOST;
        end else if (board.packet_log[tx_index[l]].kind == KIND_LOST) begin
          board.packet_log[tx_index[l]].remainder = 1'b1;
        end
      end
    end
  end

  function automatic bit links_idle();
    return board.links_idle_queues() && !tx_busy[0] && !tx_busy[1] && !tx_busy[2] && !tx_busy[3];
  endfunction

  // ---------------------------------------------------------------------------
  // X-engine monitor

  longint last_transfer = 0;
  int ready_mode = READY_HIGH;
  int ready_low_percent = 0;
  int burst_max = 20;
  int burst_left = 0;
  bit burst_state = 1'b1;
  bit ready_force_low = 1'b0;
  bit ready_stop = 1'b0;
  logic [31:0] ready_stop_frame;
  int ready_stop_count;
  bit hold_valid = 1'b0;
  logic [511:0] hold_data;
  logic [41:0] hold_user;
  logic hold_last;
  int core_reset_age = 0;
  int reset_checks = 0;

  function automatic bit next_ready();
    if (ready_force_low) begin
      return 1'b0;
    end
    if (ready_stop && board.blocks_seen(ready_stop_frame) >= ready_stop_count) begin
      return 1'b0;
    end
    case (ready_mode)
      READY_RANDOM: return $urandom_range(99) >= ready_low_percent;
      READY_TOGGLE: return !xe_tready;
      READY_BURST: begin
        if (burst_left == 0) begin
          burst_state = !burst_state;
          burst_left = $urandom_range(burst_max, 1);
        end
        burst_left--;
        return burst_state;
      end
      default: return 1'b1;
    endcase
  endfunction

  // The ready driven at this edge pairs with the outputs seen at it, for the next rising edge.
  always @(negedge core_clk) begin
    xe_tready = next_ready();
    if (!core_rst_n) begin
      core_reset_age++;
      if (core_reset_age > 2) begin
        reset_checks++;
      end
      if (core_reset_age > 2 && xe_tvalid) begin
        fail("xe_tvalid high during core reset");
      end
      if (core_reset_age > 2 && (xe_tlast || xe_tuser != '0)) begin
        fail("xe_tlast or xe_tuser not zero during core reset");
      end
      if (core_reset_age > 2 && reg_ack) begin
        fail("reg_ack high during core reset");
      end
      hold_valid = 1'b0;
    end else begin
      core_reset_age = 0;

      // check the stream holds while stalled
      if (hold_valid && (!xe_tvalid || xe_tdata != hold_data || xe_tuser != hold_user || xe_tlast != hold_last)) begin
        fail($sformatf("xe stream changed while xe_tvalid and not xe_tready: held frame %08h channel %0d source %0d last %0d, now valid %0d frame %08h channel %0d source %0d last %0d",
                       hold_user[41:10], hold_user[3:2], hold_user[9:4], hold_last,
                       xe_tvalid, xe_tuser[41:10], xe_tuser[3:2], xe_tuser[9:4], xe_tlast));
      end

      // record a transfer
      if (xe_tvalid && xe_tready) begin
        block_t b;
        b.frame = xe_tuser[41:10];
        b.channel = int'(xe_tuser[3:2]);
        b.source = int'(xe_tuser[9:4]);
        b.missing = xe_tuser[0];
        b.first = xe_tuser[1];
        b.last = xe_tlast;
        b.data = xe_tdata;
        b.t = cycle;
        board.record_block(b);
        last_transfer = cycle;
      end
      hold_valid = xe_tvalid && !xe_tready;
      hold_data = xe_tdata;
      hold_user = xe_tuser;
      hold_last = xe_tlast;
    end
  end

  // ---------------------------------------------------------------------------
  // register master

  int served = 0;
  int acked_ticket = -1;
  bit reg_jitter = 1'b0;
  bit reg_skew = 1'b0;
  bit reg_burst = 1'b0;
  bit short_access = 1'b0;

  // Accesses are queued to this one process, so the many call sites stay small.
  initial begin
    request_t r;
    int waited;
    @(negedge core_clk);
    forever begin
      if (board.requests.size() == 0) begin
        @(negedge core_clk);
      end else begin
        r = board.requests.pop_front();
        if (reg_skew) begin
          skewed_request(r);
        end else begin
          reg_write = r.write;
          reg_addr = r.addr;
          reg_wdata = r.data;
          if (reg_jitter) begin
            #(($urandom_range(900) + 1) * 1ps);
          end
          reg_req = 1'b1;
        end
        waited = 0;
        @(negedge core_clk);
        while (!reg_ack) begin
          @(negedge core_clk);
          waited++;
          if (waited > 400) begin
            fail($sformatf("no reg_ack for address %03h", reg_addr));
            break;
          end
        end
        acked_ticket = served;
        board.results[served] = reg_rdata;
        if (r.write) begin
          reg_write_t w;
          w.t = cycle;
          w.addr = r.addr;
          w.data = r.data;
          board.write_log.push_back(w);
        end
        if (reg_jitter) begin
          #(($urandom_range(900) + 1) * 1ps);
        end
        reg_req = 1'b0;
        waited = 0;
        while (reg_ack) begin
          @(negedge core_clk);
          waited++;
          if (waited > 400) begin
            fail("reg_ack stays high");
            break;
          end
        end
        served++;

        // Run counter read-back back to back. Other accesses keep an idle cycle, because the
        // stimulus timing of every run depends on it, and +short_access drops that cycle.
        if ((waited == 0 || !reg_burst) && !short_access) begin
          @(negedge core_clk);
        end
      end
    end
  end

  // Raise reg_req with another access's fields on the pins and set the real ones up to one
  // core period later. A read shows as a write of channel_group and a write as a read, so
  // a field sampled too early changes what the scoreboard sees. The request rises off the
  // core_clk edges, so the acknowledge edge counts are exact.
  task automatic skewed_request(request_t r);
    int rise_ps;
    reg_write = !r.write;
    reg_addr = r.write ? 12'h005 : 12'h003;
    reg_wdata = ~r.data;
    rise_ps = $urandom_range(int'(period_ns * 1000.0) - 2, 1);
    if (rise_ps == int'(period_ns * 500.0)) begin
      rise_ps++;
    end
    #(rise_ps * 1ps);
    reg_req = 1'b1;
    fork
      begin
        #($urandom_range(1000, 1) * period_ns / 1000.0);
        reg_write = r.write;
        reg_addr = r.addr;
        reg_wdata = r.data;
      end
    join_none
  endtask

  task automatic reg_wait(int ticket);
    wait (served > ticket);
  endtask

  task automatic reg_wr(logic [11:0] addr, logic [31:0] data);
    reg_wait(board.reg_queue(1'b1, addr, data));
  endtask

  task automatic reg_rd(logic [11:0] addr, output logic [31:0] data);
    int ticket;
    ticket = board.reg_queue(1'b0, addr, 32'd0);
    reg_wait(ticket);
    data = board.results[ticket];
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    reg_rd(addr, data);
    if (data !== value) begin
      fail($sformatf("register %03h (%s) reads %08h, expected %08h", addr, what, data, value));
    end
  endtask

  task automatic check_range(logic [11:0] addr, int lo, int hi, string what);
    logic [31:0] data;
    reg_rd(addr, data);
    board.compare_range(addr, data, lo, hi, what);
  endtask

  // read back every counter against the model
  task automatic check_counters();
    reg_burst = 1'b1;
    reg_wait(board.queue_counter_reads());
    reg_burst = 1'b0;
    board.compare_counters();
  endtask

  // ---------------------------------------------------------------------------
  // register port timing

  // Read data must settle before reg_ack rises. It may change on an earlier core_clk edge,
  // never on the edge that raises the acknowledge or after it. Both change only at clock
  // edges, so half a period tells the two apart and leaves room for netlist delays.
  realtime rdata_changed_ns = 0.0;
  logic [31:0] rdata_at_ack = '0;
  int acks_with_new_data = 0;

  // core_clk edges counted from the rise of reg_req and of core_rst_n
  int request_edges = -1;
  int reset_edges = -1;
  int ack_edge_min = 0;
  int ack_edge_max = 0;
  int reset_ack_edge_min = 0;
  int reset_ack_edge_max = 0;
  int acks_after_reset = 0;

  // a timed wait, since a plain always on reg_rdata becomes combinational logic
  initial begin
    forever begin
      @(reg_rdata);
      rdata_changed_ns = $realtime;
    end
  end

  always @(posedge reg_req) begin
    request_edges = 0;
  end

  always @(posedge core_rst_n) begin
    reset_edges = 0;
  end

  always @(posedge core_clk) begin
    if (request_edges >= 0) begin
      request_edges++;
    end
    if (reset_edges >= 0) begin
      reset_edges++;
    end
  end

  // judge acknowledges only once a core reset has ended, since the flops start at any value
  // Scan shift loads tester data into the same flops, so judging stops there until the next core reset.
  bit reset_seen = 1'b0;

  always @(posedge core_rst_n) begin
    reset_seen = 1'b1;
  end

  always @(posedge scan_mode) begin
    reset_seen = 1'b0;
  end

  always @(posedge reg_ack) begin
    realtime rose_ns;
    rose_ns = $realtime;
    if (!reset_seen || scan_mode) begin
      rdata_at_ack = reg_rdata;
    end else begin

    // record the edge, from the reset when the request was held across one
    if (reset_edges >= 0 && reset_edges < request_edges) begin
      reset_ack_edge_min = (acks_after_reset == 0 || reset_edges < reset_ack_edge_min) ? reset_edges : reset_ack_edge_min;
      reset_ack_edge_max = (reset_edges > reset_ack_edge_max) ? reset_edges : reset_ack_edge_max;
      acks_after_reset++;
    end else begin
      ack_edge_min = (ack_edge_min == 0 || request_edges < ack_edge_min) ? request_edges : ack_edge_min;
      ack_edge_max = (request_edges > ack_edge_max) ? request_edges : ack_edge_max;
    end
    reset_edges = -1;

    // check once every change of this time step has landed
    #(period_ns / 4.0);
    if (rose_ns - rdata_changed_ns < period_ns / 2.0) begin
      fail($sformatf("reg_rdata changed %0.3f ns before reg_ack rose (address %03h), not on an earlier core_clk edge",
                     rose_ns - rdata_changed_ns, reg_addr));
    end
    if (reg_rdata !== rdata_at_ack) begin
      acks_with_new_data++;
    end
    rdata_at_ack = reg_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // stimulus tasks

  task automatic wait_cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic wait_links();
    while (!links_idle()) begin
      @(negedge core_clk);
    end
  endtask

  // wait until the links are idle and no beat has come or block left for n cycles
  task automatic wait_quiet(int n);
    while (cycle - last_transfer < n || cycle - last_beat < n || !links_idle()) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_blocks(logic [31:0] frame, int count);
    longint from;
    from = cycle;
    while (board.blocks_seen(frame) < count) begin
      @(negedge core_clk);
      if (cycle - from > 20000) begin
        fail($sformatf("frame %08h never reached %0d blocks", frame, count));
        break;
      end
    end
  endtask

  task automatic wait_until(longint t);
    while (cycle < t) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_sent(int unsigned data_id);
    longint from;
    from = cycle;
    forever begin
      @(negedge core_clk);
      for (int i = board.packet_log.size() - 1; i >= 0 && i >= board.packet_log.size() - 8; i--) begin
        if (board.packet_log[i].data_id == data_id && board.packet_log[i].t_commit != NEVER) begin
          return;
        end
      end
      if (cycle - from > 5000) begin
        fail("a queued packet was never sent");
        return;
      end
    end
  endtask

  task automatic wait_commit(int l);
    int commits;
    longint from;
    commits = tx_commits[l];
    from = cycle;
    while (tx_commits[l] == commits) begin
      @(negedge rx_clk[l]);
      if (cycle - from > 2000) begin
        fail($sformatf("no packet committed on link %0d", l));
        break;
      end
    end
  endtask

  function automatic int link_of(int source);
    return source % 4;
  endfunction

  task automatic configure(bit enable, int count, logic [15:0] group, int timeout);
    void'(board.reg_queue(1'b1, 12'h003, {16'd0, group}));
    void'(board.reg_queue(1'b1, 12'h002, count));
    void'(board.reg_queue(1'b1, 12'h004, timeout));
    reg_wait(board.reg_queue(1'b1, 12'h001, {31'd0, enable}));
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    rx_rst_n = 4'b0;
    repeat (20) @(posedge core_clk);
    #0.2;
    rx_rst_n = 4'hF;
    core_rst_n = 1'b1;
    board.begin_epoch(cycle);
    wait_cycles(8);
  endtask

  // score the epoch to here and read every counter
  task automatic settle_and_score(int quiet);
    wait_quiet(quiet);
    board.score_epoch(1'b1, NEVER);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // resets

  // rx reset of one link at a beat of the packet it sends
  task automatic rx_reset_at_beat(int l, int beat, bit stop_clock);
    longint asserted;
    int waited;
    waited = 0;
    forever begin
      @(negedge rx_clk[l]);
      #0.05;
      if (tx_beat[l] == beat) begin
        break;
      end
      waited++;
      if (waited > 2000) begin
        fail($sformatf("link %0d never reached beat %0d", l, beat));
        return;
      end
    end
    #0.25;
    rx_rst_n[l] = 1'b0;
    asserted = cycle;
    board.note_flush(l, asserted);
    board.packet_log[tx_index[l]].kind = KIND_LOST;
    board.packet_log[tx_index[l]].t_commit = cycle;
    if (stop_clock) begin
      @(negedge rx_clk[l]);
      rx_run[l] = 1'b0;
      #(40.0);
      rx_run[l] = 1'b1;
    end
    repeat (8) @(posedge rx_clk[l]);
    #0.2;
    rx_rst_n[l] = 1'b1;
    board.mark_uncertain(l, asserted - 80, cycle, 1'b0, 1'b0);

    // A packet is received only from the twelfth rx edge after the reset ends (31 core cycles).
    board.mark_uncertain(l, cycle - 1, cycle + 32, 1'b1, 1'b1);
  endtask

  // rx reset of minimum length starting now
  task automatic rx_reset_now(int l);
    longint asserted;
    rx_rst_n[l] = 1'b0;
    asserted = cycle;
    board.note_flush(l, asserted);
    repeat (8) @(posedge rx_clk[l]);
    #0.2;
    rx_rst_n[l] = 1'b1;
    board.mark_uncertain(l, asserted - 80, cycle, 1'b0, 1'b0);

    // A packet is received only from the twelfth rx edge after the reset ends (31 core cycles).
    board.mark_uncertain(l, cycle - 1, cycle + 32, 1'b1, 1'b1);
  endtask

  // Core reset of the given length. With request_open the caller has queued a write that
  // must be performed once after the reset; otherwise the access is queued as the reset
  // ends, so the master raises reg_req in the first cycle after it.
  task automatic core_reset(int cycles, bit request_open, bit write, logic [11:0] addr, logic [31:0] data,
                            output logic [31:0] rdata);
    longint asserted;
    real asserted_ns;
    int ticket;
    asserted = cycle;
    asserted_ns = $realtime;
    board.score_epoch(1'b0, asserted);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    board.begin_epoch(asserted);
    board.epoch_config = cycle;
    if (probe_link0) begin
      for (int l = 1; l < 4; l++) begin
        board.mark_uncertain(l, asserted - 80, cycle + 40, 1'b0, 1'b1);
      end
      board.mark_uncertain(0, asserted - 80, asserted + 12, 1'b0, 1'b1);
      fork
        classify_link0(asserted_ns + 12.0);
      join_none
    end else begin
      board.mark_uncertain(-1, asserted - 80, cycle + 40, 1'b0, 1'b1);
    end
    if (request_open) begin
      ticket = board.tickets - 1;
    end else begin
      ticket = board.reg_queue(write, addr, data);
    end
    reg_wait(ticket);
    rdata = board.results[ticket];
  endtask

  // Link 0 packets sampled after a core reset from from_ns up to the seventh rx_clk0 edge after
  // core_rst_n rises are lost (a longer packet may leave a bad header), from the twelfth edge
  // on they are received, and in between either may happen. With rx_clk0 stopped across the
  // reset, its first edge after the restart counts as the first.
  task automatic classify_link0(real from_ns);
    real edge_ns [13];
    int lost;
    int open;
    if (probe_restart > 0) begin
      wait_cycles(8);
      rx_run[0] = 1'b1;
    end
    for (int n = 1; n <= board.count(12); n++) begin
      @(posedge rx_clk[0]);
      edge_ns[n] = $realtime;
    end
    lost = 0;
    open = 0;
    for (int i = board.packet_log.size() - 1; i >= 0 && i >= board.packet_log.size() - 120; i--) begin
      real sampled;
      sampled = board.log_head_ns[i] + RX_HALF_NS;
      if (board.packet_log[i].link != 0 || sampled <= from_ns || sampled > edge_ns[12] - 1.0) begin
        continue;
      end
      if (sampled < edge_ns[7] - 1.0) begin
        board.packet_log[i].kind = KIND_LOST;
        board.packet_log[i].remainder = (board.packet_log[i].t_commit > board.packet_log[i].t_head);
        lost++;
      end else begin
        board.packet_log[i].uncertain = 1'b1;
        board.packet_log[i].uncertain_rx = 1'b1;
        open++;
      end
    end
    probe_count += lost + open;
  endtask

  // read port 0's receive drop counters and score the epoch up to the read
  task automatic check_probe_counters();
    string names [4] = '{"rx_bad_header", "rx_overflow", "rx_length", "rx_mac_error"};
    longint at;
    int tickets [4];
    at = cycle;
    for (int c = 0; c < board.count(4); c++) begin
      tickets[c] = board.reg_queue(1'b0, 12'h480 + 12'(c), 32'd0);
    end
    reg_burst = 1'b1;
    reg_wait(tickets[3]);
    reg_burst = 1'b0;
    board.score_epoch(1'b0, at);
    for (int c = 0; c < board.count(4); c++) begin
      board.compare_range(12'h480 + 12'(c), board.results[tickets[c]], board.model.port_lo[0][c], board.model.port_hi[0][c],
                          $sformatf("port 0 %s after link 0 probes across a core reset", names[c]));
    end
  endtask

  // Short probe packets on link 0 across a core reset, one each rx cycle, so a head falls
  // on every edge around the end of the reset
  task automatic queue_probes(int count);
    for (int n = 0; n < board.count(count); n++) begin
      item_t item;
      item = board.make_item(0, 40, 32'd0);
      item.beats = 1;
      board.tx_queue[0].push_front(item);
    end
  endtask

  // Stop rx_clk0 low between two packets, after the last beat is sampled
  task automatic stop_link0();
    wait_commit(0);
    board.tx_queue[0].push_front(board.idle_item(0, 4));
    @(negedge rx_clk[0]);
    rx_run[0] = 1'b0;
  endtask

  // Configuration after a core reset, enable last so no slot opens near a write. The
  // enable waits for link 3 to start a frame, so every link then sends the same frame
  // and the first packets relock on it whatever their order.
  task automatic restore_after_reset(bit timeout_written);
    int index;
    longint from;
    if (!timeout_written) begin
      reg_wr(12'h004, long_timeout());
    end
    wait_cycles(24);
    index = tx_index[3];
    from = cycle;
    while (tx_index[3] == index || board.packet_log[tx_index[3]].source != 8'd3) begin
      @(negedge core_clk);
      if (cycle - from > 2000) begin
        fail("link 3 never started a frame");
        break;
      end
    end
    reg_wr(12'h001, 32'd1);
  endtask

  // ---------------------------------------------------------------------------
  // clock-gate windows

  // With no packet since reset, the longest pipeline still running is the packet FIFO's
  // reset handshake, 12 rx edges or 31 core cycles after a receive reset ends. A register
  // access ends 4 cycles after reg_req falls and a statistics read 4 cycles after its
  // address, so 64 cycles after the last access every root clock gate must be closed.
  localparam int GATE_SETTLE = 64;
  localparam int GATE_WINDOW = 500;

  // read by the root clock gate check in ctb_gate_tb
  bit gates_idle = 1'b0;
  bit gates_busy = 1'b0;

  // ---------------------------------------------------------------------------
  // tests

  // Runs with lost packets use two frame times and the 184-cycle lag of link 3 plus a margin,
  // 1000 cycles with 64 sources, so a slot still drains before its next frame needs it.
  function automatic int long_timeout();
    return int'(2.0 * board.frame_cycles() + 263.0);
  endfunction

  // scheduled frames for a span given in frames of 64 sources
  function automatic int span_frames(int frames);
    return int'($ceil(frames * 368.64 / board.frame_cycles()));
  endfunction

  function automatic int blocks();
    return CHANNELS * board.sources;
  endfunction

  // Sustained line rate on all links. About 20,000 cycles of traffic keep the steady window
  // the bulk of the run, ahead of the counter read-back.
  task automatic test_workload();
    int frames;
    logic [31:0] first;
    real from_ns;
    real to_ns;
    frames = int'($ceil(20000.0 / board.frame_cycles()));
    first = 32'h0000_1000;
    power_up();
    configure(1'b1, board.sources, 16'h0000, 600);
    gates_busy = 1'b1;
    ready_mode = READY_RANDOM;
    ready_low_percent = 3;
    for (int f = 0; f < board.count(frames); f++) begin
      board.queue_frame(first + f);
    end
    $display("workload: %0d frames of %0d sources queued on four links", frames, board.sources);
    settle_and_score(900);
    gates_busy = 1'b0;
    #0.1;
    board.check_once(frames);
    board.traffic_window(first + 1, first + frames - 2, from_ns, to_ns);
    $display("workload: steady line rate from %0.0f ns to %0.0f ns, run ends at %0.0f ns", from_ns, to_ns, $realtime);
    $display("FIGURE line_rate_gbps %0.1f", board.line_rate(first + 1, first + frames - 2));
    $display("FIGURE steady_percent %0.1f", 100.0 * (to_ns - from_ns) / $realtime);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // links up, nothing arrives
  task automatic test_idle();
    power_up();
    configure(1'b1, board.sources, 16'h0000, 600);
    $display("idle: links up, no packets");
    wait_cycles(GATE_SETTLE);
    $display("idle: root clock gates must stay closed for %0d cycles from cycle %0d", GATE_WINDOW, cycle);
    gates_idle = 1'b1;
    wait_cycles(GATE_WINDOW);
    gates_idle = 1'b0;
    wait_cycles(3000 - GATE_SETTLE - GATE_WINDOW);
    if (board.seen.size() != 0) begin
      fail($sformatf("%0d blocks left with no packets", board.seen.size()));
    end
    settle_and_score(10);
  endtask

  // stalls of every shape and traffic that ends mid-drain
  task automatic test_drain();
    logic [31:0] frame;
    power_up();
    configure(1'b1, board.sources, 16'h0000, 600);
    frame = 32'h0000_2000;

    $display("drain: xe_tready toggling every cycle");
    ready_mode = READY_TOGGLE;
    for (int f = 0; f < board.count(4); f++) begin
      board.queue_frame(frame);
      frame++;
    end
    wait_quiet(700);

    $display("drain: xe_tready in bursts");
    ready_mode = READY_BURST;
    burst_max = 24;
    for (int f = 0; f < board.count(4); f++) begin
      board.queue_frame(frame);
      frame++;
    end
    wait_quiet(700);

    // stall with the tail of the last frame in the output pipeline
    ready_mode = READY_HIGH;
    for (int k = 0; k < board.count(4); k++) begin
      $display("drain: traffic ends, stall %0d blocks before tlast", tail_blocks[k]);
      board.queue_frame(frame);
      wait_blocks(frame, blocks() - tail_blocks[k]);
      ready_force_low = 1'b1;
      wait_cycles(300);
      ready_force_low = 1'b0;
      ready_mode = (k % 2 == 0) ? READY_TOGGLE : READY_HIGH;
      wait_cycles(8);
      ready_force_low = 1'b1;
      wait_cycles(150);
      ready_force_low = 1'b0;
      wait_blocks(frame, blocks());
      ready_mode = READY_HIGH;
      frame++;
      wait_quiet(300);
    end

    // two frames in flight, stall mid-drain of the first
    $display("drain: traffic ends during the drain of two frames");
    board.queue_frame(frame);
    board.queue_frame(frame + 1);
    wait_blocks(frame, 100);
    ready_force_low = 1'b1;
    wait_cycles(600);
    ready_force_low = 1'b0;
    ready_mode = READY_BURST;
    burst_max = 5;
    wait_blocks(frame + 1, blocks());
    ready_mode = READY_HIGH;
    settle_and_score(700);
  endtask

  // frame numbering: wrap, gaps, jumps, restarts, a base slot still draining
  task automatic test_frames();
    logic [31:0] frame;
    int commits;
    power_up();
    configure(1'b1, board.sources, 16'h0000, 600);

    $display("frames: start near 2^32 and run across the wrap");
    frame = 32'hFFFF_FFFC;
    for (int f = 0; f < board.count(8); f++) begin
      board.queue_frame(frame);
      frame++;
    end
    wait_quiet(700);

    $display("frames: idle gap of 5000 frames");
    frame = frame + 5000;
    for (int f = 0; f < board.count(3); f++) begin
      board.queue_frame(frame);
      frame++;
    end
    wait_links();

    $display("frames: jump of 1000 frames mid-run");
    frame = frame + 1000;
    for (int f = 0; f < board.count(3); f++) begin
      board.queue_frame(frame);
      frame++;
    end
    wait_quiet(700);

    // hold the drain so frame+4 becomes base while its slot still drains
    $display("frames: base slot still draining when its frame becomes base");
    commits = tx_commits[0];
    for (int f = 0; f < board.count(7); f++) begin
      board.queue_frame(frame + f);
    end
    wait_blocks(frame, blocks() - 16);
    ready_force_low = 1'b1;
    while (tx_commits[0] < commits + board.sources + 1) begin
      @(negedge core_clk);
    end
    wait_cycles(40);
    ready_force_low = 1'b0;
    frame = frame + 7;
    wait_quiet(700);

    relock_on_draining_slot(frame + 10);
    watermark_roles();
    watermark_bits(32'hFFFF_FFFC, 1, 1'b1);
    watermark_bits(32'h0000_0000, 2, 1'b0);
    watermark_bits(32'h7FFF_FFFC, 2, 1'b1);
    watermark_bits(32'h8000_0000, 1, 1'b0);

    $display("frames: restart from 1,000,000,000 to 0");
    frame = 32'd1_000_000_000;
    for (int f = 0; f < board.count(3); f++) begin
      board.queue_frame(frame + f);
    end
    for (int f = 0; f < board.count(3); f++) begin
      board.queue_frame(f);
    end
    settle_and_score(700);
  endtask

  // The tracker relocks on a packet whose slot still drains the frame before, and a receive
  // reset removes that packet while it waits. Base's slot must still open once free and time
  // out, so the frames behind it drain.
  task automatic relock_on_draining_slot(logic [31:0] frame);
    item_t item;
    $display("frames: relock onto a draining slot, waiting packet removed by a receive reset");
    ready_force_low = 1'b1;
    board.queue_frame(frame);
    wait_links();
    wait_cycles(60);
    item = board.make_item(2, 2, frame + 4);
    board.push(item);
    wait_sent(item.packet.data_id);
    wait_cycles(100);
    rx_reset_now(2);
    wait_cycles(100);
    ready_force_low = 1'b0;
    board.queue_frame(frame + 5);
    board.queue_frame(frame + 6);
    wait_blocks(frame + 6, blocks());
    wait_quiet(700);
  endtask

  // Every source skips, reorders and lags in turn, skipping first at frame numbers whose high
  // bits are set and lagging after the wrap, where they are clear. The timeout is at its
  // maximum, far above the spread of a frame, so each release must come from the complete
  // test.
  task automatic watermark_roles();
    int frames;
    frames = 18 + board.sources + 1;
    $display("frames: %0d frames from %08h, every source skips, reorders and lags in turn", frames, 32'hFFFF_FFEF);
    reg_wr(12'h004, 32'd2047);
    wait_cycles(40);
    board.queue_watermark_frames(32'hFFFF_FFEF, frames, 18, cycle + 20, int'(board.frame_cycles()) + 16);
    wait_quiet(700);
    reg_wr(12'h004, 32'd600);
    wait_cycles(40);
  endtask

  // Every watermark bit decides a complete test. A frame completes only by the
  // watermarks of the sources that skip it, and each watermark must first
  // hold its exact value through a compare with a later packet:
  //  - ordered (first = f, every bit above the two low ones clear in f): each
  //    source but the holder sends f, then f+2, skipping f+1. A watermark bit
  //    that reads 1 makes f look newer than f+2, so f+2 is refused, the
  //    release of f clears the watermark and f+1 times out.
  //  - reordered (first = f, every bit above the two low ones set in f+3):
  //    each source but the holder sends f, f+3, then f+1 late, skipping f+2.
  //    A bit of f+3 that reads 0 makes f+1 look newer, the watermark falls
  //    back to f+1, the release of f+1 clears it and f+2 times out.
  // The holder sends nothing until every other packet is judged, then each
  // frame in order, so f is released only then, and the skipped frame waits
  // for the holder's packet and the others' watermarks. The slots that open
  // before the holder sends take the longest timeout, the skipped frame's slot
  // opens after it with 600 cycles, and the gap after a run exceeds that, so
  // that a frame left open times out before the next run's packets could
  // complete it.
  task automatic watermark_bits(logic [31:0] first, int holder, bit reordered);
    logic [31:0] complete_before;
    logic [31:0] timeout_before;
    logic [31:0] complete_after;
    logic [31:0] timeout_after;
    int per_link;
    per_link = board.sources / 4;
    $display("frames: watermark bits from %08h, %s, holder source %0d", first,
             reordered ? "reordered" : "ordered", holder);
    reg_rd(12'h007, complete_before);
    reg_rd(12'h008, timeout_before);
    reg_wr(12'h004, 32'd2047);
    wait_cycles(40);
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < per_link; k++) begin
        if (l + 4 * k != holder) begin
          board.push(board.make_item(l, l + 4 * k, first));
        end
      end
      for (int k = 0; k < per_link; k++) begin
        if (l + 4 * k != holder) begin
          board.push(board.make_item(l, l + 4 * k, first + (reordered ? 3 : 2)));
        end
      end
      if (reordered) begin
        for (int k = 0; k < per_link; k++) begin
          if (l + 4 * k != holder) begin
            board.push(board.make_item(l, l + 4 * k, first + 1));
          end
        end
      end
    end
    wait_links();
    wait_cycles(100);
    reg_wr(12'h004, 32'd600);
    wait_cycles(40);
    for (int n = 0; n <= (reordered ? 3 : 2); n++) begin
      board.push(board.make_item(holder % 4, holder, first + n));
    end
    wait_quiet(700);
    reg_rd(12'h007, complete_after);
    reg_rd(12'h008, timeout_after);
    if (complete_after - complete_before != (reordered ? 4 : 3) || timeout_after != timeout_before) begin
      fail($sformatf("watermark bits from %08h: %0d complete and %0d timed out, expected %0d and 0", first,
                     complete_after - complete_before, timeout_after - timeout_before, reordered ? 4 : 3));
    end
  endtask

  // every FIFO overflows behind a stalled drain
  task automatic test_overflow();
    logic [31:0] frame;
    power_up();
    configure(1'b1, board.sources, 16'h0000, 600);
    frame = 32'h0000_3000;
    $display("overflow: xe_tready low until every packet FIFO overflows");
    ready_force_low = 1'b1;
    for (int f = 0; f < board.count(6); f++) begin
      board.queue_frame(frame + f);
    end
    wait_links();
    wait_cycles(200);
    ready_force_low = 1'b0;
    wait_quiet(800);
    $display("overflow: recovery");
    board.queue_frame(frame + 6);
    board.queue_frame(frame + 7);
    wait_quiet(50);
    overflow_phases(32'h0000_3100, 16);
    mac_errors_meet_drops(32'h0000_3200, 8);
    settle_and_score(700);
  endtask

  // one-beat packets for receive drops: a bad header, or with a good header a length error
  // that turns into an overflow while the packet FIFO is full
  function automatic item_t short_item(bit bad_magic);
    item_t item;
    item = board.make_item(0, 40, 32'd0);
    item.beats = 1;
    if (bad_magic) begin
      item.packet.magic = 32'h0;
    end
    return item;
  endfunction

  function automatic item_t fault_item(int keep_beat, int user_beat);
    item_t item;
    item = board.make_item(0, 44, 32'd0);
    item.keep_beat = keep_beat;
    item.user_beat = user_beat;
    return item;
  endfunction

  // Link 0 alone, with source_count 48 and a timeout of 128. In each episode the head packet
  // (frame R+4) waits while frame R drains, held 20 blocks before its end, and six packets
  // of R+4 and one late packet fill the FIFO behind it. One late packet ahead of the head
  // makes nine per episode, so over 16 episodes the FIFO is full at every read pointer
  // value. Overflows alternate with bad headers while the head and the next packet are
  // accepted, and length and MAC errors (tkeep bad on the header, a middle and the last
  // beat) meet the later verdicts. Drops and verdicts are then counted together.
  task automatic overflow_phases(logic [31:0] first, int episodes);
    logic [31:0] frame;
    int drain;
    $display("overflow: link 0 FIFO full at each of 16 pointer values, receive drops meeting verdicts");
    reg_wr(12'h002, 32'd48);
    reg_wr(12'h004, 32'd128);
    wait_cycles(40);
    drain = CHANNELS * 48;
    frame = first;
    board.push(board.make_item(0, 0, frame));
    for (int k = 0; k < board.count(episodes); k++) begin
      // fill behind a head that waits for the drain of frame
      ready_stop_frame = frame;
      ready_stop_count = drain - 20;
      ready_stop = 1'b1;
      wait_blocks(frame, 1);
      board.push(board.make_item(0, 44, frame - 1));
      for (int n = 0; n < board.count(7); n++) begin
        board.push(board.make_item(0, 4 * n, frame + 4));
      end
      board.push(board.make_item(0, 28, frame + 3));
      wait_links();

      // overflows and bad headers around the first verdicts
      for (int n = 0; n < board.count(8); n++) begin
        board.push(short_item(1'b0));
        board.push(short_item(1'b1));
      end
      for (int n = 0; n < board.count(20); n++) begin
        board.push(short_item(1'b1));
      end

      // length and MAC errors around the later verdicts
      board.push(short_item(1'b0));
      board.push(fault_item(-1, (3 * k) % 9));
      board.push(short_item(1'b1));
      board.push(fault_item(keep_beats[k % 3], -1));
      board.push(short_item(1'b0));
      board.push(fault_item(-1, (5 * k + 2) % 9));
      board.push(short_item(1'b0));
      board.push(short_item(1'b1));
      board.push(fault_item(keep_beats[(k + 1) % 3], -1));
      board.push(short_item(1'b0));

      // let the drain end at a step of the overflow run
      wait_cycles(16 + k % 4);
      ready_stop = 1'b0;
      frame = frame + 4;
    end
    wait_links();
  endtask

  // Link 0 alone, after overflow_phases. In each episode a packet of R+4 waits while R
  // drains, held 20 blocks before its end, and four packets that the port drops itself
  // (wrong channel group) queue behind it. MAC errors then stream in while the drain ends,
  // one cycle later in each episode, so that the port's drops and verdict reach the
  // statistics in a burst that meets a MAC error in each cycle of its arrival in turn.
  task automatic mac_errors_meet_drops(logic [31:0] first, int episodes);
    logic [31:0] frame;
    int unsigned marked;
    $display("overflow: MAC errors meeting the port's own drops, %0d episodes", episodes);
    frame = first;
    board.push(board.make_item(0, 0, frame));
    for (int k = 0; k < board.count(episodes); k++) begin
      ready_stop_frame = frame;
      ready_stop_count = CHANNELS * 48 - 20;
      ready_stop = 1'b1;
      wait_blocks(frame, 1);

      // queue the waiting packet, the port's drops and the MAC errors
      board.push(board.make_item(0, 4, frame + 4));
      for (int n = 0; n < board.count(4); n++) begin
        item_t item;
        item = board.make_item(0, 8 + 4 * n, frame + 4);
        item.packet.group = board.channel_group ^ 16'h0001;
        board.push(item);
        marked = item.packet.data_id;
      end
      for (int n = 0; n < board.count(6); n++) begin
        board.push(fault_item(-1, n));
      end

      // end the drain while the MAC errors arrive
      wait_sent(marked);
      wait_cycles(k);
      ready_stop = 1'b0;
      frame = frame + 4;
    end
    wait_links();
  endtask

  // receive resets at each beat, with and without the clock
  task automatic test_rx_reset();
    int start_delay;
    start_delay = 0;
    void'($value$plusargs("start_delay=%d", start_delay));
    power_up();

    // start later to move every transfer against the rx clock edges
    wait_cycles(start_delay);
    configure(1'b1, board.sources, 16'h0000, long_timeout());
    board.queue_scheduled(32'h0000_4000, span_frames(40), cycle + 20);
    wait_cycles(600);
    $display("rx_reset: each link reset at each beat position, every third with rx_clk stopped");
    for (int n = 0; n < board.count(36); n++) begin
      rx_reset_at_beat(n % 4, n / 4, n % 3 == 1);
      wait_cycles(220 + $urandom_range(60));
    end

    // receive reset close to a core_clk edge while port 0 streams
    $display("rx_reset: rx0 and rx1 reset near a core_clk edge while port 0 streams");
    for (int n = 0; n < board.count(8); n++) begin
      wait_commit(0);
      wait_cycles(14 + 2 * n);
      #(period_ns / 2.0 + (n % 5 - 2) * 0.02);
      rx_reset_now((n < 5) ? 0 : 1);
      wait_cycles(300);
    end
    wait_links();
    wait_quiet(800);

    $display("rx_reset: MAC beats running on through a receive reset, three patterns on each link");
    for (int n = 0; n < board.count(12); n++) begin
      rx_reset_through_beats(n % 4, n / 4, 32'h0000_4600 + n);
    end
    for (int n = 0; n < board.count(8); n++) begin
      rx_reset_early_packet(n % 4, 6 + 4 * (n / 4), 32'h0000_4620 + n);
    end
    wait_quiet(800);

    flush_alone(32'h0000_4700, 12);
    flush_alone(32'h0000_4710, 22);

    cancel_keeps_watermark(32'h0000_4780);

    flush_sweep(32'h0000_4800, 48);
  endtask

  // MAC beats run on through a receive reset: the tail of one packet, a whole packet and the
  // head of a third lie inside it. Pattern 0 leaves the third packet's last beat after the
  // reset, pattern 1 truncates that packet inside it and pattern 2 leaves seven of its beats
  // after it. None of them may be received or counted. The frame's own packets on the link
  // start at least 16 rx cycles after the reset.
  task automatic rx_reset_through_beats(int l, int pattern, logic [31:0] frame);
    longint asserted;
    int waited;
    item_t item;
    tx_through_reset[l] = 1'b1;
    for (int n = 0; n < board.count(3); n++) begin
      item = board.make_item(l, l + 4 * n, frame);
      if (pattern == 1 && n == 2) begin
        item.beats = 5;
      end
      board.push(item);
    end
    board.push(board.idle_item(l, (pattern == 1) ? 24 : 16));
    board.queue_frame(frame);

    // start the reset at the cut beat of the first packet
    waited = 0;
    forever begin
      @(negedge rx_clk[l]);
      #0.05;
      if (tx_beat[l] == through_cut[pattern]) begin
        break;
      end
      waited++;
      if (waited > 2000) begin
        fail($sformatf("link %0d never reached beat %0d", l, through_cut[pattern]));
        tx_through_reset[l] = 1'b0;
        return;
      end
    end
    #0.25;
    rx_rst_n[l] = 1'b0;
    asserted = cycle;
    board.note_flush(l, asserted);
    repeat (through_hold[pattern]) @(posedge rx_clk[l]);
    #0.2;
    rx_rst_n[l] = 1'b1;
    board.mark_uncertain(l, asserted - 80, cycle, 1'b0, 1'b0);
    board.mark_uncertain(l, cycle - 1, cycle + 32, 1'b1, 1'b1);
    repeat (12) @(posedge rx_clk[l]);
    tx_through_reset[l] = 1'b0;
    wait_links();
  endtask

  // A packet that starts at rx edge head_edge after a receive reset rises, before the seventh,
  // must not be received. At most its remainder is counted once as a bad header. From the
  // seventh edge to the eleventh either outcome is allowed, and the scoring window after the
  // reset takes both. The reset of 8 edges starts at beat 4 of a packet, so that packet is
  // lost as well.
  task automatic rx_reset_early_packet(int l, int head_edge, logic [31:0] frame);
    longint asserted;
    int waited;
    item_t item;
    int unsigned early_id;
    tx_through_reset[l] = 1'b1;
    board.push(board.make_item(l, l, frame));
    board.push(board.idle_item(l, head_edge + 2));
    item = board.make_item(l, l + 4, frame);
    early_id = item.packet.data_id;
    board.push(item);
    board.push(board.idle_item(l, 16));
    board.queue_frame(frame);

    // start the reset at beat 4 of the first packet
    waited = 0;
    forever begin
      @(negedge rx_clk[l]);
      #0.05;
      if (tx_beat[l] == 4) begin
        break;
      end
      waited++;
      if (waited > 2000) begin
        fail($sformatf("link %0d never reached beat 4", l));
        tx_through_reset[l] = 1'b0;
        return;
      end
    end
    #0.25;
    rx_rst_n[l] = 1'b0;
    asserted = cycle;
    board.note_flush(l, asserted);
    repeat (8) @(posedge rx_clk[l]);
    #0.2;
    rx_rst_n[l] = 1'b1;
    board.mark_uncertain(l, asserted - 80, cycle, 1'b0, 1'b0);
    board.mark_uncertain(l, cycle - 1, cycle + 32, 1'b1, 1'b1);
    tx_through_reset[l] = 1'b0;

    // mark a packet before the seventh edge lost once its first beat has gone out
    wait_sent(early_id);
    if (head_edge < 7) begin
      for (int i = board.packet_log.size() - 1; i >= 0 && i >= board.packet_log.size() - 8; i--) begin
        if (board.packet_log[i].data_id == early_id) begin
          board.packet_log[i].kind = KIND_LOST;
          board.packet_log[i].remainder = 1'b1;
        end
      end
    end
    wait_links();
  endtask

  // Receive resets on one pair of ports while the other pair has nothing outstanding, so each
  // port's cancels must come from its own table. In frame f links 0 and 2 send first, then
  // links 1 and 3, reset offset cycles after their fourth and tenth packets. In f+1 the
  // pairs swap. Each frame loses the packets around the resets and completes by watermark
  // once those sources send the next frame, and f+2 comes on every link together.
  task automatic flush_alone(logic [31:0] frame, int offset);
    int unsigned marks [4];
    int turn;
    longint start;
    $display("rx_reset: resets on ports 1 and 3 with ports 0 and 2 idle, then the reverse, %0d cycles after a packet", offset);
    reg_wr(12'h004, 32'd2047);
    wait_cycles(40);
    turn = int'(board.frame_cycles()) + 80;
    start = cycle + 20;
    for (int phase = 0; phase < board.count(2); phase++) begin
      for (int l = 0; l < board.count(4); l++) begin
        bit early;
        early = ((l % 2) == phase);
        for (int k = 0; k < board.count(board.sources / 4); k++) begin
          item_t item;
          item = board.make_item(l, l + 4 * k, frame + phase);
          if (k == 0 && (phase == 0 || !early)) begin
            item.not_before = start + (2 * phase + (early ? 0 : 1)) * turn + 30 * phase;
          end
          if (!early && k == ((l < 2) ? 3 : 9)) begin
            marks[l] = item.packet.data_id;
          end
          board.push(item);
        end
      end
    end
    for (int l = 0; l < board.count(4); l++) begin
      for (int k = 0; k < board.count(board.sources / 4); k++) begin
        item_t item;
        item = board.make_item(l, l + 4 * k, frame + 2);
        if (k == 0) begin
          item.not_before = start + 4 * turn + 60;
        end
        board.push(item);
      end
    end

    // reset the late pair behind its marked packets
    for (int n = 0; n < board.count(4); n++) begin
      int l;
      l = flush_order[n];
      wait_sent(marks[l]);
      wait_cycles(offset);
      rx_reset_now(l);
    end
    wait_links();
    wait_quiet(700);
    reg_wr(12'h004, long_timeout());
    wait_cycles(40);
  endtask

  // Source 1 sends nothing in frame f, and its packet of f+1 opens that slot and is cancelled
  // by a receive reset 24 cycles after its last beat, after its verdict. Its watermark stays
  // after f, so f completes as soon as the held-back packet of source 2 arrives. Source 1
  // sends again only between the timeouts of f and f+1, so a watermark lost with the cancel
  // shows as a timeout of f.
  task automatic cancel_keeps_watermark(logic [31:0] frame);
    item_t item;
    int unsigned marked;
    longint start;
    logic [31:0] complete_before;
    logic [31:0] timeout_before;
    $display("rx_reset: a cancelled packet's watermark completes the frame before it");
    reg_rd(12'h007, complete_before);
    reg_rd(12'h008, timeout_before);
    start = cycle;

    // queue f without sources 1 and 2, then source 1's packet of f+1 after a pause
    for (int l = 0; l < board.count(4); l++) begin
      for (int k = 0; k < board.count(board.sources / 4); k++) begin
        if (l + 4 * k != 1 && l + 4 * k != 2) begin
          board.push(board.make_item(l, l + 4 * k, frame));
        end
      end
    end
    board.push(board.idle_item(1, 20));
    item = board.make_item(1, 1, frame + 1);
    marked = item.packet.data_id;
    board.push(item);

    // reset link 1 while that packet streams
    wait_sent(marked);
    wait_cycles(24);
    rx_reset_now(1);

    // complete f with source 2, then send f+1 with source 1 last, and f+2
    wait_cycles(60);
    board.push(board.make_item(2, 2, frame));
    for (int l = 0; l < board.count(4); l++) begin
      for (int k = 0; k < board.count(board.sources / 4); k++) begin
        if (l + 4 * k != 1) begin
          board.push(board.make_item(l, l + 4 * k, frame + 1));
        end
      end
    end
    item = board.make_item(1, 1, frame + 1);
    item.not_before = start + long_timeout() + 220;
    board.push(item);
    board.queue_frame(frame + 2);
    wait_links();
    wait_quiet(800);

    // check the three frames of the phase against the counts read before it
    check_range(12'h007, int'(complete_before) + 3, int'(complete_before) + 3, "frames_complete over the cancel phase");
    check_range(12'h008, int'(timeout_before), int'(timeout_before), "frames_timeout over the cancel phase");
  endtask

  // One frame per offset d = 0 to offsets-1: link d mod 4 pauses after its middle packet, is
  // reset d core cycles (plus a quarter-cycle step) after that packet's last beat, and sends
  // its next packet right behind the reset. Small offsets meet the packet's
  // verdict in flight, larger ones its last beats in the write pipeline. The packet must go
  // out whole or flagged missing, and the packet behind the reset must go out whole.
  task automatic flush_sweep(logic [31:0] first, int offsets);
    int unsigned swept [$];
    int middle;
    int period;
    longint start;
    string cancelled;
    string delivered;
    string lost;
    $display("rx_reset: reset 0 to %0d core cycles after a packet's last beat, next packet right behind", offsets - 1);
    middle = board.sources / 8;
    period = int'(board.frame_cycles()) + 120;
    start = cycle + 20;
    for (int d = 0; d < board.count(offsets); d++) begin
      for (int l = 0; l < board.count(4); l++) begin
        for (int k = 0; k < board.count(board.sources / 4); k++) begin
          item_t item;
          item = board.make_item(l, l + 4 * k, first + d);
          item.not_before = (k == 0) ? start + d * period : 0;
          board.push(item);
          if (l == d % 4 && k == middle) begin
            swept.push_back(item.packet.data_id);
            board.push(board.idle_item(l, 32));
            board.push(board.idle_item(l, 4));
          end
        end
      end
    end
    for (int d = 0; d < board.count(offsets); d++) begin
      wait_sent(swept[d]);
      wait_cycles(d);
      #((d % 4) * 0.25 * period_ns);
      rx_reset_now(d % 4);
    end
    wait_links();
    settle_and_score(800);

    // Report where the reset cancelled the packet, so the sweep is seen to cross both cases.
    cancelled = "";
    delivered = "";
    lost = "";
    for (int d = 0; d < board.count(offsets); d++) begin
      longint owner;
      if (board.block_owner(first + d, d % 4 + 4 * middle + 4) <= 0) begin
        lost = {lost, $sformatf(" %0d", d)};
      end
      owner = board.block_owner(first + d, d % 4 + 4 * middle);
      if (owner == 0) begin
        cancelled = {cancelled, $sformatf(" %0d", d)};
      end else if (owner == longint'(swept[d])) begin
        delivered = {delivered, $sformatf(" %0d", d)};
      end else begin
        fail($sformatf("block of frame %08h source %0d: %0d", first + d, d % 4 + 4 * middle, owner));
      end
    end
    $display("rx_reset: packet cancelled at offsets%s", cancelled);
    $display("rx_reset: packet delivered at offsets%s", delivered);
    if (lost != "") begin
      $display("rx_reset: packet behind the reset missing at offsets%s", lost);
    end
    if (cancelled == "" || delivered == "") begin
      fail("the flush sweep did not reach both outcomes");
    end
  endtask

  // bad, truncated, late, early and duplicate packets, local drops
  task automatic test_errors();
    logic [31:0] frame;
    power_up();
    frame = 32'h0000_5000;

    $display("errors: packets while disabled");
    configure(1'b0, board.sources, 16'h5A3C, long_timeout());
    board.queue_frame(frame - 10);
    wait_quiet(100);
    reg_wr(12'h001, 32'd1);
    wait_cycles(50);

    // start link 3 eight packets late, so the next frame opens before one completes
    $display("errors: bad, truncated, misrouted, early, late and repeated packets");
    board.push(board.idle_item(3, 8 * PACKET_BEATS));
    board.queue_error_frames(frame, 8);
    frame = frame + 8;
    wait_quiet(700);

    $display("errors: duplicates on two links");
    board.queue_twin_frames(frame, 4);
    frame = frame + 4;
    board.queue_far_duplicates(frame, 2);
    frame = frame + 2;
    wait_quiet(700);

    // late window while unlocked: 15 behind is late, 16 behind relocks
    $display("errors: late window behind the last released frame");
    board.queue_frame(frame - 1 - 3);
    wait_quiet(200);
    board.queue_frame(frame - 1 - 15);
    wait_quiet(200);
    board.queue_frame(frame - 1 - 16);
    wait_quiet(200);
    board.queue_frame(frame - 1 - 15);
    wait_quiet(200);

    $display("errors: disabled for one frame between frames");
    reg_wr(12'h001, 32'd0);
    board.queue_frame(frame);
    wait_quiet(100);
    reg_wr(12'h001, 32'd1);
    wait_cycles(50);
    board.queue_frame(frame + 1);
    board.queue_frame(frame + 2);
    settle_and_score(700);
  endtask

  // timeouts: dead and silent sources, delayed packets, a skipped frame
  task automatic test_timeout();
    logic [31:0] frame;
    power_up();
    configure(1'b1, board.sources, 16'h0000, 600);
    frame = 32'h0000_6000;

    $display("timeout: source 13 dead, timeout 600");
    for (int f = 0; f < board.count(5); f++) begin
      board.queue_frame(frame + f, 0, 64'h1 << 13);
    end
    frame = frame + 5;
    wait_quiet(900);

    // two frame times, 738 cycles with 64 sources
    $display("timeout: last source silent, timeout of two frame times");
    reg_wr(12'h004, int'(2.0 * board.frame_cycles()));
    for (int f = 0; f < board.count(8); f++) begin
      board.queue_frame(frame + f, 0, 64'h1 << (board.sources - 1));
    end
    frame = frame + 8;
    wait_quiet(900);
    reg_wr(12'h004, 600);

    $display("timeout: delayed packet after a timeout, tracker unlocked");
    board.queue_frame(frame, 0, 64'h1 << 21);
    wait_cycles(800);
    board.push(board.make_item(link_of(21), 21, frame));
    wait_quiet(700);
    frame++;

    $display("timeout: delayed packet after a timeout, tracker locked");
    board.queue_frame(frame, 0, 64'h1 << 22);
    board.queue_frame(frame + 1, 0, 64'h1 << 22);
    board.queue_frame(frame + 2);
    board.queue_frame(frame + 3);
    wait_cycles(850);
    board.tx_queue[link_of(22)].push_front(board.make_item(link_of(22), 22, frame));
    frame = frame + 4;
    wait_quiet(700);

    timeout_race(frame + 20, 20);

    // sources skip frame 101 while source 5 sends 100 late
    $display("timeout: frames 97 to 104 without 101, source 5 late in 100");
    board.queue_frame(32'd97);
    board.queue_frame(32'd98);
    board.queue_frame(32'd99);
    board.queue_frame(32'd100, 0, 64'h1 << 5);
    board.queue_frame(32'd102);
    board.tx_queue[link_of(5)].insert(board.tx_queue[link_of(5)].size() - 15, board.make_item(link_of(5), 5, 32'd100));
    board.queue_frame(32'd103);
    board.queue_frame(32'd104);
    settle_and_score(900);
  endtask

  // A source_count strictly between 48 and SOURCES exists only when SOURCES is above 48.
  function automatic int middle_count();
    return (48 + board.sources + 1) / 2;
  endfunction

  // sources at or above this count are dropped locally, 60 with 64 sources
  function automatic int statistics_count();
    return (board.sources >= 52) ? board.sources - 4 : board.sources;
  endfunction

  // Trial n: frame B (source 7 silent, source 5 held back) times out after a timeout of
  // T + n mod 4 cycles, so the release falls on every port's turn in turn. Source 5's packet
  // of B (link 1) and the only packet of B+1 (source 6, link 2) arrive T + n - 8 cycles after
  // B's first packet, over -8 to 11. Source 5 is accepted into B up to the release cycle and
  // late after it, and the stream decides which. B+1 opens in or after the release cycle and
  // must not be stranded: the full frame B+2 then completes B+1 and itself. The timeout goes
  // back to 600 once B has opened, so B+1 keeps clear of its own timeout.
  task automatic timeout_race(logic [31:0] first, int trials);
    int unsigned held [$];
    int timeout;
    longint start;
    logic [31:0] frame;
    string accepted;
    string late;
    $display("timeout: release by timeout against an admission of base and of base+1, offsets -8 to %0d", trials - 9);
    wait_quiet(200);
    for (int n = 0; n < board.count(trials); n++) begin
      item_t item;
      frame = first + 3 * n;
      timeout = int'(board.frame_cycles()) + 60 + n % 4;
      reg_wr(12'h004, timeout);
      wait_cycles(30);
      start = cycle;
      for (int l = 0; l < board.count(4); l++) begin
        for (int k = 0; k < board.count(board.sources / 4); k++) begin
          if (l + 4 * k != 5 && l + 4 * k != 7) begin
            item = board.make_item(l, l + 4 * k, frame);
            item.not_before = (k == 0) ? start : 0;
            board.push(item);
          end
        end
      end
      item = board.make_item(1, 5, frame);
      item.packet.swept = 1'b1;
      item.not_before = start + timeout + n - 8;
      board.push(item);
      held.push_back(item.packet.data_id);
      item = board.make_item(2, 6, frame + 1);
      item.not_before = start + timeout + n - 8;
      board.push(item);
      for (int l = 0; l < board.count(4); l++) begin
        for (int k = 0; k < board.count(board.sources / 4); k++) begin
          item = board.make_item(l, l + 4 * k, frame + 2);
          item.not_before = (k == 0) ? start + timeout + 80 : 0;
          board.push(item);
        end
      end
      wait_cycles(100);
      reg_wr(12'h004, 32'd600);
      wait_links();
      wait_cycles(20);
    end
    wait_quiet(900);

    accepted = "";
    late = "";
    for (int n = 0; n < board.count(trials); n++) begin
      longint owner;
      owner = board.block_owner(first + 3 * n, 5);
      if (owner == 0) begin
        late = {late, $sformatf(" %0d", n - 8)};
      end else if (owner == longint'(held[n])) begin
        accepted = {accepted, $sformatf(" %0d", n - 8)};
      end else begin
        fail($sformatf("block of frame %08h source 5: %0d", first + 3 * n, owner));
      end
    end
    $display("timeout: source 5 accepted into its frame at offsets%s", accepted);
    $display("timeout: source 5 late at offsets%s", late);
    if (accepted == "" || late == "") begin
      fail("the timeout sweep did not reach both outcomes");
    end
  endtask

  // every register and the partition statistics
  task automatic test_registers();
    logic [11:0] unmapped [10] = '{12'h00B, 12'h00F, 12'h0FF, 12'h100, 12'h3FF, 12'h487, 12'h4C0, 12'h5FF, 12'h800, 12'hFFF};
    power_up();
    reg_jitter = 1'b1;

    $display("registers: reset values");
    reg_expect(12'h000, 32'h4354_4231, "id");
    reg_expect(12'h001, 32'd0, "control");
    reg_expect(12'h002, board.sources, "source_count");
    reg_expect(12'h003, 32'd0, "channel_group");
    reg_expect(12'h004, 32'd600, "timeout_cycles");
    for (int a = 5; a <= board.count(10); a++) begin
      reg_expect(12'(a), 32'd0, "status and counters");
    end
    for (int i = 0; i < board.count(10); i++) begin
      reg_expect(unmapped[i], 32'd0, "unmapped");
    end

    $display("registers: writes, field widths and ignored values");
    reg_wr(12'h001, 32'hFFFF_FFFF);
    reg_expect(12'h001, 32'd1, "control");
    reg_wr(12'h001, 32'hFFFF_FFFE);
    reg_expect(12'h001, 32'd0, "control");
    reg_wr(12'h002, 32'd48);
    reg_expect(12'h002, 32'd48, "source_count");
    ignored_counts[0] = board.sources + 1;
    for (int i = 0; i < board.count(6); i++) begin
      reg_wr(12'h002, ignored_counts[i]);
      reg_expect(12'h002, 32'd48, $sformatf("source_count after %0d, outside 48 to %0d", ignored_counts[i], board.sources));
    end
    reg_wr(12'h002, board.sources);
    reg_expect(12'h002, board.sources, "source_count");
    reg_wr(12'h002, middle_count());
    reg_expect(12'h002, middle_count(), "source_count");
    reg_wr(12'h003, 32'hFFFF_A5C3);
    reg_expect(12'h003, 32'h0000_A5C3, "channel_group");
    reg_wr(12'h004, 32'hFFFF_F123);
    reg_expect(12'h004, 32'h0000_0123, "timeout_cycles");
    reg_wr(12'h004, 32'h0000_07FF);
    reg_expect(12'h004, 32'h0000_07FF, "timeout_cycles");
    reg_wr(12'h000, 32'h5A5A_A5A5);
    for (int a = 5; a <= board.count(10); a++) begin
      reg_wr(12'(a), 32'h5A5A_A5A5);
    end
    reg_wr(12'h400, 32'd5);
    reg_wr(12'h581, 32'd7);
    reg_wr(12'h786, 32'd9);
    for (int i = 0; i < board.count(10); i++) begin
      reg_wr(unmapped[i], 32'hFFFF_FFFF);
    end
    reg_expect(12'h000, 32'h4354_4231, "id after write");
    reg_expect(12'h001, 32'd0, "control after other writes");
    reg_expect(12'h002, middle_count(), "source_count after other writes");
    reg_expect(12'h003, 32'h0000_A5C3, "channel_group after other writes");
    reg_expect(12'h004, 32'h0000_07FF, "timeout_cycles after other writes");
    for (int a = 5; a <= board.count(10); a++) begin
      reg_expect(12'(a), 32'd0, "read-only after write");
    end
    reg_expect(12'h400, 32'd0, "statistics after write");
    reg_expect(12'h581, 32'd0, "statistics after write");
    reg_expect(12'h786, 32'd0, "statistics after write");
    for (int i = 0; i < board.count(10); i++) begin
      reg_expect(unmapped[i], 32'd0, "unmapped after write");
    end

    $display("registers: partition statistics");
    configure(1'b1, statistics_count(), 16'h00C3, 600);
    board.queue_statistics_pattern(32'h7000, statistics_count() + 1);
    wait_quiet(100);
    board.queue_frame(32'h7000, statistics_count());
    board.queue_frame(32'h7001, statistics_count());
    wait_quiet(100);
    board.queue_repeats(32'h7000);
    wait_quiet(100);
    board.queue_frame(32'h7002, statistics_count());
    wait_quiet(700);
    reg_wr(12'h001, 32'd0);
    board.queue_frame(32'h7003, statistics_count());
    wait_quiet(200);
    settle_and_score(10);
  endtask

  // each reset alone and together, at its minimum length, across crossings
  task automatic test_resets();
    logic [31:0] data;
    power_up();
    configure(1'b1, board.sources, 16'h0000, long_timeout());
    board.queue_scheduled(32'h0000_8000, span_frames(90), cycle + 20);
    wait_cycles(900);

    // core reset k cycles after a commit on link 0 with a write in flight
    $display("resets: core reset of 16 cycles at each cycle after a commit and a register request");
    probe_link0 = 1'b1;
    for (int k = 0; k < board.count(12); k++) begin
      int ticket;
      logic [31:0] value;
      wait_commit(0);
      queue_probes(30);
      @(negedge core_clk);
      value = long_timeout() + k;
      ticket = board.reg_queue(1'b1, 12'h004, value);
      wait_cycles(k + 1);
      #(($urandom_range(900) + 1) * 1ps);
      if (acked_ticket == ticket || served > ticket) begin
        // the master saw the acknowledge, so the write happened before the reset
        reg_wait(ticket);
        core_reset(16, 1'b0, 1'b0, 12'h004, 32'd0, data);
        if (data != 32'd600) begin
          fail($sformatf("timeout_cycles reads %0d in the first cycle after a core reset, expected 600", data));
        end
        restore_after_reset(1'b0);
      end else begin
        core_reset(16, 1'b1, 1'b1, 12'h004, value, data);
        reg_expect(12'h004, value, "timeout_cycles written across a core reset");
        restore_after_reset(1'b1);
      end
      reg_expect(12'h007, 32'd0, "frames_complete after reset");
      wait_cycles(850 + $urandom_range(100));
      check_probe_counters();
    end

    // core reset k cycles after a bad packet on link 1
    $display("resets: core reset at each cycle after a receive drop");
    for (int k = 0; k < board.count(8); k++) begin
      item_t item;
      if (k % 2 == 1) begin
        stop_link0();
        queue_probes(24);
        probe_restart = 12;
      end
      item = board.make_item(1, 1, 32'd0);
      item.packet.magic = 32'h0;
      board.tx_queue[1].push_front(item);
      wait_sent(item.packet.data_id);
      wait_cycles(k);
      probe_link0 = (k % 2 == 1);
      core_reset(16, 1'b0, 1'b1, 12'h004, long_timeout(), data);
      probe_restart = 0;
      restore_after_reset(1'b1);
      check_range(12'h580, 0, 1, "port 1 rx_bad_header after a reset behind a bad header");
      wait_cycles(800 + $urandom_range(100));
      if (k % 2 == 1) begin
        check_probe_counters();
      end
    end

    probe_link0 = 1'b0;
    $display("resets: %0d link 0 packets near the end of a core reset lost or open, the rest received", probe_count);

    // core reset with both output entries full
    $display("resets: core reset while xe_tready is low and both output entries hold blocks");
    reset_under_stall(100);
    reset_under_stall(blocks() - 2);

    // every reset together at minimum length
    $display("resets: core and every rx reset together");
    for (int k = 0; k < board.count(3); k++) begin
      longint asserted;
      #(($urandom_range(2000) + 1) * 1ps);
      asserted = cycle;
      board.score_epoch(1'b0, asserted);
      rx_rst_n = 4'h0;
      core_rst_n = 1'b0;
      fork
        begin
          repeat (16) @(posedge core_clk);
          #0.2;
          core_rst_n = 1'b1;
        end
        begin
          repeat (8) @(posedge rx_clk[0]);
          #0.2;
          rx_rst_n[0] = 1'b1;
        end
        begin
          repeat (8) @(posedge rx_clk[1]);
          #0.2;
          rx_rst_n[1] = 1'b1;
        end
        begin
          repeat (8) @(posedge rx_clk[2]);
          #0.2;
          rx_rst_n[2] = 1'b1;
        end
        begin
          repeat (8) @(posedge rx_clk[3]);
          #0.2;
          rx_rst_n[3] = 1'b1;
        end
      join
      board.begin_epoch(asserted);
      board.epoch_config = cycle;
      board.mark_uncertain(-1, asserted - 80, cycle + 40, 1'b0, 1'b1);
      board.mark_uncertain(-1, cycle - 12, cycle + 4, 1'b1, 1'b1);
      restore_after_reset(1'b0);
      wait_cycles(850 + $urandom_range(100));
    end

    // rx reset k rx cycles after a commit on its link, register access in the first cycle after
    $display("resets: rx reset of 8 cycles at each rx cycle after a commit");
    for (int k = 0; k < board.count(12); k++) begin
      int l;
      l = 2 + k % 2;
      wait_commit(l);
      repeat (k) @(negedge rx_clk[l]);
      #0.3;
      rx_reset_now(l);
      reg_rd(12'h480 + 12'h100 * l, data);
      wait_cycles(250);
    end
    wait_links();
    settle_and_score(900);
  endtask

  // Stall the next frame to drain after the given number of blocks, and reset the core once
  // the outputs have held for the L + 3 cycles that a new read takes to reach the output
  // stage. The frame has at least two blocks left, so both entries then hold one.
  task automatic reset_under_stall(int sent);
    logic [31:0] data;
    logic [31:0] frame;
    logic [41:0] user;
    int looked;
    int stalled;
    int checks;
    int drained;
    int after;
    longint from;

    // find the first block of the next frame
    looked = board.seen.size();
    from = cycle;
    frame = 32'd0;
    while (cycle - from < 2000) begin
      @(negedge core_clk);
      #0.1;
      while (looked < board.seen.size() && !board.seen[looked].first) begin
        looked++;
      end
      if (looked < board.seen.size()) begin
        frame = board.seen[looked].frame;
        break;
      end
    end
    if (looked == board.seen.size()) begin
      fail("no frame started to drain before the stall");
      return;
    end

    // hold xe_tready low after the given block
    ready_stop_frame = frame;
    ready_stop_count = sent;
    ready_stop = 1'b1;

    // wait until the outputs have held long enough
    user = '0;
    user[41:10] = frame;
    user[3:2] = 2'(sent / board.sources);
    user[9:4] = 6'(sent % board.sources);
    stalled = 0;
    from = cycle;
    while (stalled < ctb_pkg::READ_LATENCY + 3) begin
      @(negedge core_clk);
      #0.1;
      if (!xe_tready && xe_tvalid && board.blocks_seen(frame) == sent && xe_tuser[41:2] == user[41:2]) begin
        stalled++;
      end else begin
        stalled = 0;
      end
      if (cycle - from > 2000) begin
        fail($sformatf("xe stream never stalled at block %0d of frame %08h", sent, frame));
        ready_stop = 1'b0;
        return;
      end
    end
    $display("resets: frame %08h stalled at block %0d (channel %0d, source %0d) for %0d cycles, core reset with xe_tready low",
             frame, sent, user[3:2], user[9:4], stalled);

    // reset with the stall held
    checks = reset_checks;
    core_reset(16, 1'b0, 1'b1, 12'h004, long_timeout(), data);
    checks = reset_checks - checks;
    $display("resets: xe_tvalid, xe_tlast and xe_tuser checked zero in %0d cycles of the reset", checks);

    // The reset falls just after a falling edge, so falling edges 3 to 15 are checked.
    if (checks < 16 - 3) begin
      fail($sformatf("xe outputs checked in %0d cycles of a 16-cycle core reset", checks));
    end

    // release the stall, nothing left from before the reset
    if (xe_tvalid) begin
      fail($sformatf("xe_tvalid high after a core reset before any frame was released (frame %08h channel %0d source %0d)",
                     xe_tuser[41:10], xe_tuser[3:2], xe_tuser[9:4]));
    end
    ready_stop = 1'b0;
    after = board.seen.size();
    restore_after_reset(1'b1);
    wait_cycles(850 + $urandom_range(100));

    // count the frames drained since
    drained = 0;
    for (int i = after; i < board.seen.size(); i++) begin
      if (board.seen[i].last) begin
        drained++;
      end
    end
    $display("resets: frame %08h cut at %0d blocks, then %0d whole frames drained", frame, board.blocks_seen(frame),
             drained);
    if (drained == 0) begin
      fail("no frame drained after a core reset under a stall");
    end
    if (board.blocks_seen(frame) != sent) begin
      fail($sformatf("frame %08h cut by a core reset left %0d blocks, %0d before the reset", frame,
                     board.blocks_seen(frame), sent));
    end
  endtask

  // 48 active sources with all 64 header sources sending, then source_count and
  // timeout_cycles written in traffic
  task automatic test_sources();
    longint start;
    logic [31:0] frame;
    int source;
    item_t item;
    power_up();
    configure(1'b1, 48, 16'h0000, 600);

    $display("sources: 48 active sources, sources 0 to 63 sending");
    for (int f = 0; f < board.count(4); f++) begin
      board.queue_frame(32'h0000_9000 + f, 64);
    end
    wait_quiet(700);

    // With SOURCES at 48 every source_count write below keeps 48, so only the timeout changes.
    $display("sources: source_count and timeout_cycles written during traffic and drains");
    write_value[0] = board.sources;
    write_value[1] = int'(board.frame_cycles() * 900.0 / 368.64);
    write_value[2] = int'(board.frame_cycles() * 800.0 / 368.64);
    write_value[3] = middle_count();
    write_value[4] = board.sources;
    write_value[7] = board.sources;
    start = cycle + 4;
    for (int f = 0; f < board.count(12); f++) begin
      board.queue_frame(32'h0000_9100 + f);
    end
    for (int n = 0; n < board.count(8); n++) begin
      wait_until(start + longint'(write_frame[n] * board.frame_cycles()) + write_offset[n]);
      reg_wr(write_addr[n], write_value[n]);
    end
    wait_quiet(700);

    // The last source waits in the tracker after its local check (its slot still drains)
    // while source_count drops to 48. The slot then opens with a copy of 48, so the packet
    // must be dropped; accepted, its block would never drain. Lowering needs SOURCES above 48.
    if (board.sources > 48) begin
      $display("sources: source_count lowered between a packet's local check and its judgement");
      frame = 32'h0000_9200;
      source = board.sources - 1;
      ready_force_low = 1'b1;
      board.queue_frame(frame);
      wait_links();
      wait_cycles(80);
      item = board.make_item(link_of(source), source, frame + 4);
      board.push(item);
      wait_sent(item.packet.data_id);
      wait_cycles(60);
      reg_wr(12'h002, 32'd48);
      wait_cycles(60);
      ready_force_low = 1'b0;
      wait_blocks(frame, blocks());
      wait_cycles(20);
      board.queue_frame(frame + 4, 64, 64'h1 << source);
      board.queue_frame(frame + 5, 64);
      wait_quiet(700);
      reg_wr(12'h002, board.sources);
      wait_cycles(40);
      board.queue_frame(frame + 6);
      wait_quiet(700);

      // Raised while a slot fills, the sources at or above the slot's copy of 48 pass the
      // ports' check and must be dropped as early by the tracker. Source 0 comes last, so
      // the slot still fills when they arrive.
      $display("sources: source_count raised from 48 while a slot fills");
      reg_wr(12'h002, 32'd48);
      wait_cycles(40);
      board.queue_frame(frame + 7, 64, 64'h1);
      wait_cycles(120);
      reg_wr(12'h002, board.sources);
      wait_links();
      board.push(board.make_item(0, 0, frame + 7));
      wait_quiet(700);
      board.queue_frame(frame + 8);
    end
    settle_and_score(900);
  endtask

  // ---------------------------------------------------------------------------
  // scan entry and exit

  localparam int SCAN_CYCLES = 300;
  localparam real SCAN_PERIOD_NS = 10.0;

  // Stop core_clk and every rx clock low
  task automatic stop_clocks();
    core_run = 1'b0;
    for (int l = 0; l < 4; l++) begin
      rx_run[l] = 1'b0;
    end
    #(RX_PERIOD_NS + period_ns);
    if (core_clk || rx_clk != 4'b0) begin
      fail("a functional clock did not stop low");
    end
  endtask

  task automatic start_clocks();
    core_run = 1'b1;
    for (int l = 0; l < 4; l++) begin
      rx_run[l] = 1'b1;
    end
  endtask

  // Release resets that are already low after their minimum lengths, clocks running
  task automatic release_resets();
    fork
      begin
        repeat (16) @(posedge core_clk);
        #0.2;
        core_rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge rx_clk[0]);
        #0.2;
        rx_rst_n[0] = 1'b1;
      end
      begin
        repeat (8) @(posedge rx_clk[1]);
        #0.2;
        rx_rst_n[1] = 1'b1;
      end
      begin
        repeat (8) @(posedge rx_clk[2]);
        #0.2;
        rx_rst_n[2] = 1'b1;
      end
      begin
        repeat (8) @(posedge rx_clk[3]);
        #0.2;
        rx_rst_n[3] = 1'b1;
      end
    join
  endtask

  // Shift at 100 MHz from a rising edge, scan_in changed 1 ns after each rising edge and
  // scan_out strobed 1 ns before the next, counting strobes with an unknown bit
  task automatic scan_shift(int cycles, output int unknown);
    unknown = 0;
    for (int n = 0; n < board.count(cycles); n++) begin
      scan_clk = 1'b1;
      #1.0;
      scan_in = 8'($urandom);
      #(SCAN_PERIOD_NS / 2.0 - 1.0);
      scan_clk = 1'b0;
      #(SCAN_PERIOD_NS / 2.0 - 1.0);
      unknown += $isunknown(scan_out) ? 1 : 0;
      #1.0;
    end
  endtask

  // Enter shift from a running block, shift random data and leave by the minimum resets.
  // The statistics address copies are loaded before entry, and reg_addr changes while
  // reg_req is low, so the first shift edges load stat_addr with a new value.
  task automatic test_scan_entry();
    logic [31:0] data;
    int unknown;
    core_rst_n = 1'b0;
    rx_rst_n = 4'h0;
    release_resets();
    board.begin_epoch(cycle);
    wait_cycles(8);
    $display("scan_entry: block up after minimum resets, accesses load the statistics address copies");
    configure(1'b1, board.sources, 16'h0000, 600);
    reg_expect(12'h000, 32'h4354_4231, "id");
    reg_rd(12'h681, data);
    wait_cycles(4);

    // enter shift with every clock stopped low
    stop_clocks();
    reg_addr = ~reg_addr;
    #5.0;
    scan_mode = 1'b1;
    #15.0;
    scan_enable = 1'b1;
    #10.0;
    $display("scan_entry: shifting %0d cycles of random scan_in at %0.1f ns from %0.1f ns", SCAN_CYCLES, SCAN_PERIOD_NS,
             $realtime);
    scan_shift(SCAN_CYCLES, unknown);
    if (unknown > 0) begin
      fail($sformatf("scan_out unknown at %0d of %0d strobes", unknown, SCAN_CYCLES));
    end

    // leave shift, then reset every domain at its minimum length
    scan_enable = 1'b0;
    #10.0;
    scan_mode = 1'b0;
    #5.0;
    core_rst_n = 1'b0;
    rx_rst_n = 4'h0;
    #5.0;
    start_clocks();
    release_resets();
    board.begin_epoch(cycle);
    wait_cycles(8);
    $display("scan_entry: shift left at %0.0f ns, minimum resets applied, checking reset values and traffic", $realtime);

    // reset values, then traffic scored against the model
    reg_expect(12'h000, 32'h4354_4231, "id after scan");
    reg_expect(12'h001, 32'd0, "control after scan");
    reg_expect(12'h002, board.sources, "source_count after scan");
    reg_expect(12'h004, 32'd600, "timeout_cycles after scan");
    reg_expect(12'h007, 32'd0, "frames_complete after scan");
    reg_expect(12'h681, 32'd0, "port 2 dropped[0] after scan");
    configure(1'b1, board.sources, 16'h0000, 600);
    board.queue_frame(32'h0000_B000);
    board.queue_frame(32'h0000_B001);
    settle_and_score(700);
  endtask

  // ---------------------------------------------------------------------------
  // core reset at a write pointer wrap

  // Link l sends one whole frame and eight packets of the next, so its write pointer stands
  // at 8 again when its ninth packet of that frame arrives. The core reset falls offset ns
  // after the ninth packet's first beat is sampled, so its last beat meets the reset's
  // arrival at the receive half. With settled the link pauses before the ninth packet until
  // the eighth is released, otherwise the eighth still streams. The other links run on.
  task automatic reset_at_wrap(int link, int offset, bit settled, logic [31:0] frame);
    int unsigned ninth;
    longint start;
    longint from;
    logic [31:0] data;

    // queue the whole frame, then the next one after its drain
    start = cycle;
    board.queue_frame(frame);
    for (int l = 0; l < board.count(4); l++) begin
      for (int k = 0; k < board.count(board.sources / 4); k++) begin
        item_t item;
        item = board.make_item(l, l + 4 * k, frame + 1);
        if (k == 0) begin
          item.not_before = start + 520;
        end
        if (l == link && k == 8) begin
          ninth = item.packet.data_id;
          if (settled) begin
            board.push(board.idle_item(l, 24));
          end
        end
        board.push(item);
      end
    end

    // the whole frame completes
    wait_blocks(frame, 1);
    reg_expect(12'h007, 32'd1, "frames_complete since the reset");

    // find the sampling edge of the ninth packet's first beat
    from = cycle;
    forever begin
      @(posedge rx_clk[link]);
      if (tx_beat[link] == 0 && tx_index[link] >= 0 && board.packet_log[tx_index[link]].data_id == ninth) begin
        break;
      end
      if (cycle - from > 2000) begin
        fail($sformatf("ninth packet on link %0d never started", link));
        return;
      end
    end

    // reset offset ns later, once the whole frame has drained, and drop what is still queued
    #(offset * 1.0);
    if (board.blocks_seen(frame) != blocks()) begin
      fail($sformatf("frame %08h has %0d of %0d blocks out at the reset", frame, board.blocks_seen(frame), blocks()));
    end
    for (int l = 0; l < 4; l++) begin
      board.tx_queue[l].delete();
    end
    core_reset(16, 1'b0, 1'b0, 12'h001, 32'd0, data);
    if (data != 32'd0) begin
      fail($sformatf("control reads %08h in the first cycle after a core reset", data));
    end

    // enable once the links are quiet, so the next frame relocks the tracker
    wait_links();
    wait_cycles(40);
    reg_wr(12'h001, 32'd1);
  endtask

  // four links at line rate, a core reset per link and offset
  task automatic test_reset_wrap();
    logic [31:0] frame;
    power_up();
    configure(1'b1, board.sources, 16'h0000, 600);
    frame = 32'h0000_A000;
    $display("reset_wrap: core reset 12 to 18 ns after the first beat of the ninth packet since the wrap, each link");
    for (int l = 0; l < board.count(4); l++) begin
      for (int offset = 12; offset <= 18; offset++) begin
        reset_at_wrap(l, offset, (l + offset) % 2 == 0, frame);
        frame = frame + 2;
      end
      $display("reset_wrap: link %0d done at cycle %0d", l, cycle);
    end
    board.queue_frame(frame);
    board.queue_frame(frame + 1);
    settle_and_score(700);
  endtask

  // ---------------------------------------------------------------------------
  // register port skew

  // Every access is skewed. Reads alternate between registers of different values, so each
  // acknowledge brings new read data, and requests are held across two core resets.
  task automatic test_register_skew();
    logic [31:0] data;
    int accesses;
    power_up();
    reg_jitter = 1'b0;
    reg_skew = 1'b1;
    accesses = served;
    ack_edge_min = 0;
    ack_edge_max = 0;
    reset_ack_edge_min = 0;
    reset_ack_edge_max = 0;
    acks_after_reset = 0;
    acks_with_new_data = 0;
    $display("register_skew: address, write flag and data settle up to one core period after reg_req");
    for (int n = 0; n < board.count(8); n++) begin
      reg_wr(12'h004, 32'(100 + 37 * n));
      reg_expect(12'h004, 32'(100 + 37 * n), "timeout_cycles");
      reg_expect(12'h000, 32'h4354_4231, "id");
      reg_expect(12'h003, 32'(16'h1111 * n), "channel_group");
      reg_wr(12'h003, 32'(16'h1111 * (n + 1)));
    end
    configure(1'b1, board.sources, 16'h0000, 600);
    board.queue_frame(32'h0000_C000);
    board.queue_frame(32'h0000_C001);
    wait_quiet(700);

    // a write held across a core reset is performed once after it
    $display("register_skew: write and read held high across core resets");
    void'(board.reg_queue(1'b1, 12'h004, 32'd1234));
    wait_cycles(3);
    core_reset(16, 1'b1, 1'b1, 12'h004, 32'd1234, data);
    reg_expect(12'h004, 32'd1234, "timeout_cycles written across a core reset");

    // a read held across one returns the reset value
    reg_wr(12'h002, 32'd48);
    void'(board.reg_queue(1'b0, 12'h002, 32'd0));
    wait_cycles(5);
    core_reset(16, 1'b1, 1'b0, 12'h002, 32'd0, data);
    if (data != board.sources) begin
      fail($sformatf("source_count read across a core reset returns %0d, expected %0d", data, board.sources));
    end
    configure(1'b1, board.sources, 16'h0000, 600);
    board.queue_frame(32'h0000_C010);
    board.queue_frame(32'h0000_C011);
    settle_and_score(700);

    $display("register_skew: reg_ack rose on core_clk edge %0d to %0d after reg_req rose", ack_edge_min, ack_edge_max);
    $display("register_skew: reg_ack rose on core_clk edge %0d to %0d after core_rst_n rose, %0d requests held across a reset",
             reset_ack_edge_min, reset_ack_edge_max, acks_after_reset);
    $display("register_skew: %0d of %0d acknowledges brought new read data", acks_with_new_data, served - accesses);
    if (acks_with_new_data < 20 || acks_after_reset != 2) begin
      fail("register port timing checks not exercised");
    end
    reg_skew = 1'b0;
  endtask

  // source_count and timeout_cycles writes of the sources test
  int write_frame [8] = '{2, 3, 5, 5, 8, 9, 10, 11};
  int write_offset [8] = '{100, 150, 100, 200, 100, 250, 120, 300};
  logic [11:0] write_addr [8] = '{12'h002, 12'h004, 12'h004, 12'h002, 12'h002, 12'h004, 12'h002, 12'h002};
  logic [31:0] write_value [8] = '{64, 900, 800, 56, 64, 600, 48, 64};
  logic [31:0] ignored_counts [6] = '{0, 47, 65, 0, 32'h0000_0132, 32'h8000_0032};
  int tail_blocks [4] = '{1, 2, 5, 9};
  int keep_beats [3] = '{0, 4, 8};
  bit probe_link0 = 1'b0;
  int probe_restart = 0;
  int probe_count = 0;
  int through_cut [3] = '{4, 2, 6};
  int through_hold [3] = '{22, 24, 14};
  int flush_order [4] = '{1, 3, 0, 2};

  // ---------------------------------------------------------------------------
  // run

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "idle": test_idle();
      "drain": test_drain();
      "frames": test_frames();
      "overflow": test_overflow();
      "rx_reset": test_rx_reset();
      "errors": test_errors();
      "timeout": test_timeout();
      "registers": test_registers();
      "resets": test_resets();
      "sources": test_sources();
      "scan_entry": test_scan_entry();
      "reset_wrap": test_reset_wrap();
      "register_skew": test_register_skew();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    int first;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    short_access = $test$plusargs("short_access");
    fork
      begin
        #(300_000.0 * 1ns);
        fail($sformatf("watchdog: test %s still running after 300 us", test_name));
        finish_bench();
      end
    join_none
    $display("test %s, core_clk %0.3f ns", test_name, period_ns);

    // A run may list tests separated by commas, since the sign-off takes twelve runs at
    // most. Each test starts from its own resets with the links idle.
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        run_test(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end
    $display("test %s done at cycle %0d, %0d epochs scored", test_name, cycle, board.epochs_checked);
    finish_bench();
  end

endmodule
