// Mridangam-CTB testbench records and scoring

package ctb_bench_pkg;

  import ctb_model_pkg::*;

  localparam int PACKET_BEATS = 9;
  localparam real PACKET_CYCLES = 23.04;
  localparam int OPEN_LIMIT = 4;

  // watermark roles of a source in one frame
  localparam int ROLE_NORMAL = 0;
  localparam int ROLE_SKIP = 1;
  localparam int ROLE_REORDER = 2;
  localparam int ROLE_LAG = 3;

  typedef struct {
    packet_t packet;
    int beats;
    int keep_beat;
    int user_beat;
    int idle;
    bit gaps;
    longint not_before;
    longint deadline;
  } item_t;

  typedef struct {
    int link;
    longint from;
    longint to;
    bit by_head;
    bit rx;
  } window_t;

  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
  } request_t;

  function automatic kind_t item_kind(item_t item);
    if (item.packet.magic != MAGIC) return KIND_BAD_MAGIC;
    if (item.beats < PACKET_BEATS) return KIND_SHORT;
    if (item.beats > PACKET_BEATS) return KIND_LONG;
    if (item.keep_beat >= 0) return KIND_KEEP;
    if (item.user_beat >= 0) return KIND_MAC_ERROR;
    return KIND_GOOD;
  endfunction

  function automatic logic [255:0] beat_data(packet_t packet, int beat);
    logic [255:0] header;
    if (beat == 0) begin
      header = payload_beat(packet.data_id, 15);
      header[31:0] = packet.magic;
      header[39:32] = packet.source;
      header[55:40] = packet.group;
      header[95:64] = packet.frame;
      return header;
    end
    return payload_beat(packet.data_id, beat - 1);
  endfunction

  function automatic string describe(block_t b);
    return $sformatf("frame %08h channel %0d source %0d missing %0d first %0d last %0d data %016h",
                     b.frame, b.channel, b.source, b.missing, b.first, b.last, b.data[63:0]);
  endfunction

  // Loop bounds below are variables on purpose, so the simulator keeps the loops rolled.
  class ctb_board;

    int links = 4;
    int sources = SOURCES;
    longint cycle;
    int errors;

    // stimulus
    item_t tx_queue [4][$];
    int unsigned next_data_id = 1;
    logic [15:0] channel_group;

    // record
    packet_t packet_log[$];
    real log_head_ns[$];
    real log_end_ns[$];
    block_t seen[$];
    int blocks_of[logic [31:0]];
    reg_write_t write_log[$];
    window_t windows[$];
    int flush_link[$];
    longint flush_at[$];

    // register master
    request_t requests[$];
    logic [31:0] results[int];
    int tickets;
    int counter_ticket[$];

    // scoring
    ctb_model model;
    ctb_model worlds[$];
    longint epoch_begin;
    longint epoch_config;
    int epoch_log[$];
    int epochs_checked;

    function new();
      model = new();
    endfunction

    // a loop bound the simulator cannot fold, so a timed loop stays rolled
    function int count(int n);
      return n;
    endfunction

    // core cycles between frames at line rate
    function real frame_cycles();
      return sources / links * PACKET_CYCLES;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 40) begin
        $display("ERROR cycle %0d: %s", cycle, text);
      end
    endfunction

    // -------------------------------------------------------------------------
    // stimulus

    function item_t make_item(int link, int source, logic [31:0] frame);
      item_t item;
      item.packet.link = link;
      item.packet.kind = KIND_GOOD;
      item.packet.magic = MAGIC;
      item.packet.source = source[7:0];
      item.packet.group = channel_group;
      item.packet.frame = frame;
      item.packet.data_id = next_data_id;
      item.packet.t_head = NEVER;
      item.packet.t_commit = NEVER;
      item.packet.uncertain = 1'b0;
      item.packet.uncertain_rx = 1'b0;
      item.packet.swept = 1'b0;
      item.packet.remainder = 1'b0;
      next_data_id++;
      item.beats = PACKET_BEATS;
      item.keep_beat = -1;
      item.user_beat = -1;
      item.idle = 0;
      item.gaps = 1'b0;
      item.not_before = 0;
      item.deadline = NEVER;
      return item;
    endfunction

    function item_t idle_item(int link, int cycles);
      item_t item;
      item = make_item(link, 0, 32'd0);
      item.beats = 0;
      item.idle = cycles;
      return item;
    endfunction

    function void push(item_t item);
      tx_queue[item.packet.link].push_back(item);
    endfunction

    function bit links_idle_queues();
      for (int l = 0; l < links; l++) begin
        if (tx_queue[l].size() > 0) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // one frame on every link, sources in rising order; count 0 sends every source
    function void queue_frame(logic [31:0] frame, int count = 0, longint silent = 0);
      if (count == 0) begin
        count = sources;
      end
      for (int l = 0; l < links; l++) begin
        for (int s = l; s < count; s += 4) begin
          if (silent[s]) begin
            tx_queue[l].push_back(idle_item(l, PACKET_BEATS));
          end else begin
            tx_queue[l].push_back(make_item(l, s, frame));
          end
        end
      end
    endfunction

    // Frames on a schedule, so a link that fell behind drops stale packets. Link 3 runs
    // eight packets late, so the next frame is open before a frame completes and no
    // relock races the packets of another link.
    function void queue_scheduled(logic [31:0] first, int frames, longint start);
      for (int f = 0; f < frames; f++) begin
        for (int l = 0; l < links; l++) begin
          for (int k = 0; k < sources / 4; k++) begin
            item_t item;
            longint due;
            item = make_item(l, l + 4 * k, first + f);
            due = start + longint'(f * frame_cycles() + (k + (l == 3 ? 8 : 0)) * PACKET_CYCLES);
            item.not_before = (k == 0) ? due : 0;
            item.deadline = due + 60;
            tx_queue[l].push_back(item);
          end
        end
      end
    endfunction

    // Frames in which sources take turns at three watermark roles. A skipper sends f+1 in place
    // of f, so f completes past it by watermark. A reorderer sends f+2 and then f, early in its
    // link's turn, and nothing for f+1 and f+2, so f+1 completes past it. The lagger of f (one
    // per frame from lag_from on, each source once) sends f only after four packets of f+1 on
    // its link, when every other source of f is in, so f must wait for it. Roles step through
    // the link positions, and a role that would meet a lag is left out.
    function void queue_watermark_frames(logic [31:0] first, int frames, int lag_from, longint start, int period);
      int role [];
      int lag_of [];
      int lag_at [SOURCES];
      int positions;
      positions = sources / 4;
      role = new[frames * SOURCES];
      lag_of = new[frames];
      for (int i = 0; i < count(frames * SOURCES); i++) begin
        role[i] = ROLE_NORMAL;
      end
      for (int s = 0; s < count(SOURCES); s++) begin
        lag_at[s] = -100;
      end
      for (int n = 0; n < count(frames); n++) begin
        lag_of[n] = -1;
      end

      // assign one lag per frame, sources in falling order
      for (int m = 0; m < count(sources); m++) begin
        int n;
        n = lag_from + m;
        if (n < frames - 1) begin
          lag_of[n] = sources - 1 - m;
          lag_at[sources - 1 - m] = n;
          role[n * SOURCES + sources - 1 - m] = ROLE_LAG;
        end
      end

      // assign a skipper and a reorderer per link and frame
      for (int n = 1; n < count(frames - 1); n++) begin
        for (int l = 0; l < count(links); l++) begin
          int s;
          int lag;
          s = l + 4 * (n % positions);
          lag = lag_at[s];
          if (!(n >= lag - 1 && n <= lag + 1) && role[n * SOURCES + s] == ROLE_NORMAL) begin
            role[n * SOURCES + s] = ROLE_SKIP;
          end
          s = l + 4 * ((n + positions / 2) % positions);
          lag = lag_at[s];
          if (n < frames - 2 && !(n >= lag - 2 && n <= lag + 1) && role[n * SOURCES + s] == ROLE_NORMAL) begin
            role[n * SOURCES + s] = ROLE_REORDER;
          end
        end
      end

      // build each link's packets frame by frame
      for (int n = 0; n < count(frames); n++) begin
        for (int l = 0; l < count(links); l++) begin
          item_t list [$];
          item_t pair [$];
          logic [31:0] frame;
          frame = first + n;
          for (int k = 0; k < count(positions); k++) begin
            int s;
            s = l + 4 * k;
            if (n >= 1 && (role[(n - 1) * SOURCES + s] == ROLE_SKIP || role[(n - 1) * SOURCES + s] == ROLE_REORDER)) begin
              continue;
            end
            if (n >= 2 && role[(n - 2) * SOURCES + s] == ROLE_REORDER) begin
              continue;
            end
            case (role[n * SOURCES + s])
              ROLE_NORMAL: list.push_back(make_item(l, s, frame));
              ROLE_SKIP: list.push_back(make_item(l, s, frame + 1));
              ROLE_REORDER: begin
                pair.push_back(make_item(l, s, frame + 2));
                pair.push_back(make_item(l, s, frame));
              end
              default: ;
            endcase
          end

          // the lagger of the frame before goes after four packets, its own packet behind it
          if (n >= 1 && lag_of[n - 1] >= 0 && lag_of[n - 1] % 4 == l) begin
            int s;
            item_t own;
            s = lag_of[n - 1];
            for (int i = 0; i < list.size(); i++) begin
              if (int'(list[i].packet.source) == s) begin
                own = list[i];
                list.delete(i);
                break;
              end
            end
            list.insert((list.size() < 4) ? list.size() : 4, own);
            list.insert((list.size() < 5) ? list.size() - 1 : 4, make_item(l, s, frame - 1));
          end

          // reordered pairs go early, well before the frame can complete
          foreach (pair[i]) begin
            list.insert((list.size() < 6 + i) ? list.size() : 6 + i, pair[i]);
          end
          if (list.size() > 0) begin
            list[0].not_before = start + longint'(n) * period;
          end
          foreach (list[i]) begin
            tx_queue[l].push_back(list[i]);
          end
        end
      end
    endfunction

    // frames with bad, truncated, misrouted, early, late and repeated packets
    function void queue_error_frames(logic [31:0] frame, int frames);
      item_t item;
      for (int f = 0; f < frames; f++) begin
        for (int l = 0; l < links; l++) begin
          for (int k = 0; k < sources / 4; k++) begin
            int s;
            int variant;
            s = l + 4 * k;
            variant = (f * 16 + k * 5 + l * 3) % 23;
            if (k % 4 == 1) begin
              item = make_item(l, s, frame + f);
              case (variant % 12)
                0: item.packet.magic = 32'h4354_4230;
                1: begin
                  item.packet.magic = 32'h0;
                  item.user_beat = 3;
                end
                2: item.beats = 5;
                3: item.beats = 12;
                4: item.keep_beat = f % 9;
                5: item.user_beat = (f + l) % 9;
                6: begin
                  item.beats = 4;
                  item.user_beat = 2;
                end
                7: item.packet.group = channel_group ^ 16'h0001;
                8: item.packet.source = 8'(sources + (f * 13 + l * 40) % (256 - sources));
                9: item.packet.frame = frame + f + 6;
                10: item.packet.frame = frame + f - 3;
                default: begin
                  item.keep_beat = 8;
                  item.user_beat = 8;
                end
              endcase
              tx_queue[l].push_back(item);
            end
            item = make_item(l, s, frame + f);
            item.gaps = (k % 5 == 2);
            tx_queue[l].push_back(item);
            if (k == 9 && (f + l) % 3 == 0) begin
              tx_queue[l].push_back(make_item(l, s, frame + f));
            end
          end
        end
      end
    endfunction

    // every link's sixth source also on the next link at the same place, same payload
    function void queue_twin_frames(logic [31:0] frame, int frames);
      item_t twins [4];
      for (int f = 0; f < frames; f++) begin
        for (int l = 0; l < links; l++) begin
          for (int k = 0; k < sources / 4; k++) begin
            item_t item;
            item = make_item(l, l + 4 * k, frame + f);
            if (k == 6) begin
              twins[(l + 1) % 4] = item;
              twins[(l + 1) % 4].packet.link = (l + 1) % 4;
            end
            tx_queue[l].push_back(item);
          end
        end
        for (int l = 0; l < links; l++) begin
          tx_queue[l].insert(tx_queue[l].size() - 10, twins[l]);
        end
      end
    endfunction

    // a duplicate with other payload about ten packets behind on another link
    function void queue_far_duplicates(logic [31:0] frame, int frames);
      for (int f = 0; f < frames; f++) begin
        queue_frame(frame + f);
        for (int l = 0; l < links; l++) begin
          item_t item;
          item = make_item((l + 2) % 4, l + 8, frame + f);
          tx_queue[(l + 2) % 4].insert(tx_queue[(l + 2) % 4].size() - 4, item);
        end
      end
    endfunction

    // receive and local drops in a pattern per port, so a swapped address shows
    function void queue_statistics_pattern(logic [31:0] frame, int inactive);
      for (int l = 0; l < links; l++) begin
        for (int n = 0; n <= l; n++) begin
          item_t item;
          item = make_item(l, 2, frame);
          item.packet.magic = 32'h1;
          push(item);
          item = make_item(l, 2, frame);
          item.beats = 7;
          push(item);
          push(item);
          item = make_item(l, 2, frame);
          item.user_beat = 0;
          push(item);
          push(item);
          push(item);
          item = make_item(l, 2, frame);
          item.packet.group = channel_group ^ 16'h0001;
          push(item);
          item = make_item(l, inactive + n % 3, frame);
          push(item);
          push(item);
        end
      end
    endfunction

    function void queue_repeats(logic [31:0] frame);
      for (int l = 0; l < links; l++) begin
        for (int n = 0; n < 2 + l; n++) begin
          push(make_item(l, l + 8, frame));
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // register master queue

    function int reg_queue(bit write, logic [11:0] addr, logic [31:0] data);
      request_t r;
      r.write = write;
      r.addr = addr;
      r.data = data;
      requests.push_back(r);
      if (write && addr == 12'h003) begin
        channel_group = data[15:0];
      end
      tickets++;
      return tickets - 1;
    endfunction

    // every counter, then the global registers from status on
    function int queue_counter_reads();
      counter_ticket.delete();
      for (int p = 0; p < links; p++) begin
        for (int a = 0; a < 2 * sources; a++) begin
          counter_ticket.push_back(reg_queue(1'b0, 12'h400 + 12'h100 * p + a, 32'd0));
        end
        for (int c = 0; c < PORT_COUNTERS; c++) begin
          counter_ticket.push_back(reg_queue(1'b0, 12'h480 + 12'h100 * p + c, 32'd0));
        end
      end
      for (int g = 0; g < 6; g++) begin
        counter_ticket.push_back(reg_queue(1'b0, 12'h005 + g, 32'd0));
      end
      return counter_ticket[$];
    endfunction

    function bit in_range(logic [31:0] data, int lo, int hi);
      return int'(data) >= lo && int'(data) <= hi;
    endfunction

    function void compare_range(logic [11:0] addr, logic [31:0] data, int lo, int hi, string what);
      if (!in_range(data, lo, hi)) begin
        if (lo == hi) begin
          fail($sformatf("%s (register %03h) reads %0d, expected %0d", what, addr, data, lo));
        end else begin
          fail($sformatf("%s (register %03h) reads %0d, expected %0d to %0d", what, addr, data, lo, hi));
        end
      end
    endfunction

    // Every counter against one run of the model; with report set, each miss is an error.
    function int counter_misses(ctb_model m, bit report);
      string names [PORT_COUNTERS] = '{"rx_bad_header", "rx_overflow", "rx_length", "rx_mac_error",
                                       "drop_disabled", "drop_channel_group", "drop_source"};
      logic [11:0] addr [$];
      logic [31:0] data [$];
      int lo [$];
      int hi [$];
      string what [$];
      logic [31:0] status;
      int misses;
      int n;
      int stride;

      // gather each counter with its expected range
      stride = 2 * sources + PORT_COUNTERS;
      for (int p = 0; p < links; p++) begin
        for (int s = 0; s < sources; s++) begin
          addr.push_back(12'h400 + 12'h100 * p + 2 * s);
          data.push_back(results[counter_ticket[p * stride + 2 * s]]);
          lo.push_back(m.accepted_lo[p][s]);
          hi.push_back(m.accepted_hi[p][s]);
          what.push_back($sformatf("port %0d accepted[%0d]", p, s));
          addr.push_back(12'h401 + 12'h100 * p + 2 * s);
          data.push_back(results[counter_ticket[p * stride + 2 * s + 1]]);
          lo.push_back(m.dropped_lo[p][s]);
          hi.push_back(m.dropped_hi[p][s]);
          what.push_back($sformatf("port %0d dropped[%0d]", p, s));
        end
        for (int c = 0; c < PORT_COUNTERS; c++) begin
          addr.push_back(12'h480 + 12'h100 * p + c);
          data.push_back(results[counter_ticket[p * stride + 2 * sources + c]]);
          lo.push_back(m.port_lo[p][c]);
          hi.push_back(m.port_hi[p][c]);
          what.push_back($sformatf("port %0d %s", p, names[c]));
        end
      end
      n = links * stride;
      addr = {addr, 12'h007, 12'h008, 12'h009, 12'h00A};
      for (int g = 2; g < 6; g++) begin
        data.push_back(results[counter_ticket[n + g]]);
      end
      lo = {lo, m.frames_complete, m.frames_timeout, m.blocks_missing, m.frames_drained};
      hi = {hi, m.frames_complete, m.frames_timeout, m.blocks_missing, m.frames_drained};
      what = {what, "frames_complete", "frames_timeout", "blocks_missing", "frames_drained"};

      // compare them
      misses = 0;
      foreach (addr[i]) begin
        if (!in_range(data[i], lo[i], hi[i])) begin
          misses++;
          if (report) begin
            compare_range(addr[i], data[i], lo[i], hi[i], what[i]);
          end
        end
      end
      status = results[counter_ticket[n]];
      if (status[9:2] != 8'd0 || status[0] != m.final_locked) begin
        misses++;
        if (report) begin
          fail($sformatf("status reads %08h at rest, expected locked %0d and every slot free", status, m.final_locked));
        end
      end
      if (results[counter_ticket[n + 1]] != m.final_base) begin
        misses++;
        if (report) begin
          fail($sformatf("base_frame reads %08h, expected %08h", results[counter_ticket[n + 1]], m.final_base));
        end
      end
      return misses;
    endfunction

    // The counters must match one run of the model that gave the stream seen.
    function void compare_counters();
      foreach (worlds[w]) begin
        if (counter_misses(worlds[w], 1'b0) == 0) begin
          if (w > 0) begin
            $display("counters match run %0d of %0d with the stream seen: %0d frames complete, %0d by timeout",
                     w + 1, worlds.size(), worlds[w].frames_complete, worlds[w].frames_timeout);
          end
          model = worlds[w];
          return;
        end
      end
      void'(counter_misses(model, 1'b1));
    endfunction

    // -------------------------------------------------------------------------
    // scoring by reset epoch

    function void mark_uncertain(int link, longint from, longint to, bit by_head, bit rx);
      window_t w;
      w.link = link;
      w.from = from;
      w.to = to;
      w.by_head = by_head;
      w.rx = rx;
      windows.push_back(w);
    endfunction

    function void note_flush(int link, longint at);
      flush_link.push_back(link);
      flush_at.push_back(at);
    endfunction

    // data_id of the block of (frame, source) that left, 0 if it left missing, -1 if it never left
    function longint block_owner(logic [31:0] frame, int source);
      foreach (seen[i]) begin
        if (seen[i].frame == frame && seen[i].source == source && seen[i].channel == 0) begin
          if (seen[i].missing) begin
            return 0;
          end
          foreach (packet_log[n]) begin
            if (packet_log[n].frame == frame && int'(packet_log[n].source) == source &&
                payload_block(packet_log[n].data_id, 0) == seen[i].data) begin
              return packet_log[n].data_id;
            end
          end
          return -2;
        end
      end
      return -1;
    endfunction

    // start and end of the links' traffic for frames first..last
    function void traffic_window(logic [31:0] first, logic [31:0] last, output real from, output real to);
      from = -1.0;
      to = 0.0;
      foreach (packet_log[i]) begin
        if (packet_log[i].frame >= first && packet_log[i].frame <= last) begin
          if (from < 0.0 || log_head_ns[i] < from) begin
            from = log_head_ns[i];
          end
          if (log_end_ns[i] > to) begin
            to = log_end_ns[i];
          end
        end
      end
    endfunction

    function void begin_epoch(longint at);
      epoch_begin = at;
      epoch_config = at;
    endfunction

    function void record_block(block_t b);
      if (b.missing && b.data != '0) begin
        fail($sformatf("missing block of frame %08h channel %0d source %0d carries data", b.frame, b.channel, b.source));
      end
      seen.push_back(b);
      if (blocks_of.exists(b.frame)) begin
        blocks_of[b.frame]++;
      end else begin
        blocks_of[b.frame] = 1;
      end
    endfunction

    function int blocks_seen(logic [31:0] frame);
      return blocks_of.exists(frame) ? blocks_of[frame] : 0;
    endfunction

    // blocks of one model run that differ from the stream seen
    function int stream_misses(ctb_model m, block_t observed[$], bit whole);
      int misses;
      misses = 0;
      for (int i = 0; i < observed.size() && i < m.expected.size(); i++) begin
        if (m.expected[i].frame != observed[i].frame || m.expected[i].channel != observed[i].channel ||
            m.expected[i].source != observed[i].source || m.expected[i].missing != observed[i].missing ||
            m.expected[i].first != observed[i].first || m.expected[i].last != observed[i].last ||
            m.expected[i].data != observed[i].data) begin
          misses++;
        end
      end
      if ((whole && observed.size() < m.expected.size()) || observed.size() > m.expected.size()) begin
        misses++;
      end
      return misses;
    endfunction

    // A packet that the model judges within ORDER_MARGIN of its port's flush was either
    // accepted and cancelled or never offered. Run the model again for each such packet
    // whose side changes the outcome, and for each mix of those sides, and keep the runs
    // that give the stream seen. The counters must then match one of the runs kept.
    function void choose_world(block_t observed[$], bit whole);
      ctb_model first;
      ctb_model world;
      ctb_model kept[$];
      int open[$];
      bit taken[$];
      first = model;
      worlds.delete();
      worlds.push_back(first);

      // find the packets whose side matters
      foreach (first.flush_open[o]) begin
        world = new();
        world.copy_inputs(first);
        world.flush_choice[first.flush_open[o]] = !first.flush_taken[o];
        world.run();
        if (!world.same_outcome(first)) begin
          open.push_back(first.flush_open[o]);
          taken.push_back(first.flush_taken[o]);
        end
      end
      if (first.flush_open.size() > 0) begin
        $display("epoch %0d: %0d packets judged close to a flush, %0d of them change the outcome",
                 epochs_checked + 1, first.flush_open.size(), open.size());
      end
      if (open.size() > OPEN_LIMIT) begin
        fail($sformatf("stimulus leaves an outcome open: %0d packets judged close to a flush change it", open.size()));
        return;
      end

      // run every mix of sides
      for (int mask = 1; mask < (1 << open.size()); mask++) begin
        world = new();
        world.copy_inputs(first);
        foreach (open[o]) begin
          if (mask[o]) begin
            world.flush_choice[open[o]] = !taken[o];
          end
        end
        world.run();
        worlds.push_back(world);
      end

      // keep the runs with the stream seen
      foreach (worlds[w]) begin
        if (stream_misses(worlds[w], observed, whole) == 0) begin
          kept.push_back(worlds[w]);
        end
      end
      if (kept.size() > 0) begin
        worlds = kept;
        model = kept[0];
      end else begin
        worlds = '{first};
      end
    endfunction

    // run the model over the epoch and compare its stream; a cut epoch is compared as a prefix
    function void score_epoch(bit whole, longint stop);
      block_t observed[$];
      int mismatches;
      int n;

      model.reset();
      model.stop_at = stop;
      epoch_log.delete();
      foreach (packet_log[i]) begin
        if (packet_log[i].t_commit >= epoch_begin && packet_log[i].t_head < stop) begin
          packet_t p;
          p = packet_log[i];
          foreach (windows[w]) begin
            longint t;
            t = windows[w].by_head ? p.t_head : p.t_commit;
            if ((windows[w].link < 0 || windows[w].link == p.link) && t >= windows[w].from && t <= windows[w].to) begin
              p.uncertain = 1'b1;
              p.uncertain_rx |= windows[w].rx;
            end
          end
          model.packets.push_back(p);
          epoch_log.push_back(i);
        end
      end
      foreach (write_log[i]) begin
        if (write_log[i].t >= epoch_config && write_log[i].t < stop) begin
          model.writes.push_back(write_log[i]);
        end
      end
      foreach (flush_at[i]) begin
        if (flush_at[i] >= epoch_begin && flush_at[i] < stop) begin
          model.flush_link.push_back(flush_link[i]);
          model.flush_at.push_back(flush_at[i]);
        end
      end
      foreach (seen[i]) begin
        if (seen[i].t > epoch_begin && seen[i].t <= stop) begin
          observed.push_back(seen[i]);
        end
      end
      n = 0;
      foreach (observed[i]) begin
        if (observed[i].channel == 0 && !observed[i].missing) begin
          model.delivered[delivered_key(observed[i].frame, observed[i].source)] = observed[i].data;
        end
        if (observed[i].first) begin
          n = i;
        end
        if (observed[i].last) begin
          longint lo;
          lo = observed[(i - 16 > n) ? i - 16 : n].t;
          // After a long stall with 12 or more blocks still to leave, some were unread, so the
          // drain ended after the stall.
          for (int j = i - 15; j <= i - 11; j++) begin
            if (j > n && observed[j].t - observed[j - 1].t > 32 && observed[j].t - 20 > lo) begin
              lo = observed[j].t - 20;
            end
          end
          model.drain_hi.push_back(observed[i].t);
          model.drain_lo.push_back(lo);
        end
      end

      model.run();
      choose_world(observed, whole);
      epochs_checked++;

      foreach (model.ambiguity[i]) begin
        fail($sformatf("stimulus leaves an outcome open: %s", model.ambiguity[i]));
      end

      mismatches = 0;
      for (int i = 0; i < observed.size() && i < model.expected.size(); i++) begin
        block_t e;
        block_t o;
        e = model.expected[i];
        o = observed[i];
        if (e.frame != o.frame || e.channel != o.channel || e.source != o.source || e.missing != o.missing ||
            e.first != o.first || e.last != o.last || e.data != o.data) begin
          mismatches++;
          if (mismatches <= 4) begin
            fail($sformatf("block %0d at cycle %0d: seen %s, expected %s", i, o.t, describe(o), describe(e)));
          end
        end
      end
      if (whole && observed.size() < model.expected.size()) begin
        fail($sformatf("%0d blocks seen, %0d expected (next expected %s)", observed.size(), model.expected.size(),
                       describe(model.expected[observed.size()])));
      end
      if (observed.size() > model.expected.size()) begin
        fail($sformatf("%0d blocks seen, %0d expected (first extra %s)", observed.size(), model.expected.size(),
                       describe(observed[model.expected.size()])));
      end
      if (!whole && observed.size() + 2 * CHANNELS * sources < model.expected.size()) begin
        fail($sformatf("only %0d blocks seen before the reset, %0d expected", observed.size(), model.expected.size()));
      end
      $display("scored epoch %0d: %0d packets, %0d blocks seen, %0d expected, %0d frames complete, %0d by timeout",
               epochs_checked, model.packets.size(), observed.size(), model.expected.size(),
               model.frames_complete, model.frames_timeout);
      if (whole) begin
        int total [PORT_COUNTERS];
        int verdict_drops;
        verdict_drops = 0;
        for (int c = 0; c < PORT_COUNTERS; c++) begin
          total[c] = 0;
          for (int p = 0; p < links; p++) begin
            total[c] += model.port_lo[p][c];
          end
        end
        for (int p = 0; p < links; p++) begin
          for (int s = 0; s < sources; s++) begin
            verdict_drops += model.dropped_lo[p][s];
          end
        end
        $display("expected drops: bad header %0d, overflow %0d, length %0d, MAC error %0d, disabled %0d, channel group %0d, source %0d, late, early or duplicate %0d, missing blocks %0d",
                 total[0], total[1], total[2], total[3], total[4], total[5], total[6], verdict_drops, model.blocks_missing);
      end
    endfunction

    // every block of the epoch left exactly once and every packet had one accepting verdict
    function void check_once(int frames);
      int once [longint];
      foreach (seen[i]) begin
        longint key;
        key = {seen[i].frame, seen[i].channel[1:0], seen[i].source[5:0]};
        once[key] = once.exists(key) ? once[key] + 1 : 1;
      end
      foreach (once[key]) begin
        assert (once[key] == 1) else $error("block %0h left %0d times", key, once[key]);
      end
      foreach (epoch_log[n]) begin
        assert (model.outcome[n] == VERDICT_ACCEPT)
          else $error("packet %0d of source %0d frame %08h had no accepting verdict",
                      n, packet_log[epoch_log[n]].source, packet_log[epoch_log[n]].frame);
      end
      assert (once.size() == frames * CHANNELS * sources)
        else $error("%0d distinct blocks left, %0d sent", once.size(), frames * CHANNELS * sources);
    endfunction

    // accepted link rate over whole frames first..last, header beats included
    function real line_rate(logic [31:0] first, logic [31:0] last);
      real rate;
      rate = 0.0;
      for (int l = 0; l < links; l++) begin
        real from;
        real to;
        int accepted;
        from = -1.0;
        to = 0.0;
        accepted = 0;
        foreach (epoch_log[n]) begin
          int i;
          i = epoch_log[n];
          if (packet_log[i].link == l && packet_log[i].frame >= first && packet_log[i].frame <= last) begin
            if (from < 0.0) begin
              from = log_head_ns[i];
            end
            to = log_end_ns[i];
            if (model.outcome[n] == VERDICT_ACCEPT) begin
              accepted++;
            end
          end
        end
        rate += accepted * 9.0 * 256.0 / (to - from);
      end
      return rate;
    endfunction

  endclass

endpackage
