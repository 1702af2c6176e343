// Mridangam-CTB reference model

package ctb_model_pkg;

  localparam int PORTS = 4;
  localparam int SOURCES = ctb_pkg::SOURCES;
  localparam int SOURCE_COUNT_MIN = 48;
  localparam int SLOTS = 4;
  localparam int CHANNELS = 4;
  localparam int FIFO_PACKETS = 8;
  localparam int PORT_COUNTERS = 7;
  localparam int LATE_WINDOW = 15;
  localparam logic [31:0] MAGIC = 32'h4354_4231;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // latency estimates in core cycles
  localparam longint ADMIT_LATENCY = 12;
  localparam longint VERDICT_CYCLES = 4;
  localparam longint STREAM_CYCLES = 16;
  localparam longint RELEASE_SEEN = 8;
  localparam longint FLUSH_SEEN = 4;

  // decision margins in core cycles
  localparam longint TIME_MARGIN = 16;
  localparam longint ORDER_MARGIN = 8;

  // port counters in register order
  localparam int RX_BAD_HEADER = 0;
  localparam int RX_OVERFLOW = 1;
  localparam int RX_LENGTH = 2;
  localparam int RX_MAC_ERROR = 3;
  localparam int DROP_DISABLED = 4;
  localparam int DROP_CHANNEL_GROUP = 5;
  localparam int DROP_SOURCE = 6;

  typedef enum int {
    KIND_GOOD,
    KIND_BAD_MAGIC,
    KIND_SHORT,
    KIND_LONG,
    KIND_KEEP,
    KIND_MAC_ERROR,
    KIND_LOST
  } kind_t;

  typedef enum int {
    VERDICT_NONE,
    VERDICT_ACCEPT,
    VERDICT_LATE,
    VERDICT_EARLY,
    VERDICT_DUPLICATE,
    VERDICT_LOCAL,
    VERDICT_RECEIVE,
    VERDICT_VANISHED,
    VERDICT_CANCELLED
  } outcome_t;

  // fate of an undelivered packet near a receive reset of its port
  typedef enum int {
    FATE_NORMAL,
    FATE_JUDGED,
    FATE_GONE
  } fate_t;

  typedef enum int {
    STATE_FREE,
    STATE_FILLING,
    STATE_CLOSING
  } slot_state_t;

  typedef struct {
    int link;
    kind_t kind;
    logic [31:0] magic;
    logic [7:0] source;
    logic [15:0] group;
    logic [31:0] frame;
    int unsigned data_id;
    longint t_head;
    longint t_commit;
    bit uncertain;
    bit uncertain_rx;
    bit swept;
    bit remainder;
  } packet_t;

  typedef struct {
    longint t;
    logic [11:0] addr;
    logic [31:0] data;
  } reg_write_t;

  typedef struct {
    logic [31:0] frame;
    int channel;
    int source;
    bit missing;
    bit first;
    bit last;
    logic [511:0] data;
    longint t;
  } block_t;

  typedef struct {
    longint t;
    int port;
    int packet;
    logic [31:0] frame;
    int source;
    outcome_t verdict;
    bit passed;
    bit present;
  } judgement_t;

  typedef struct {
    longint t;
    longint window;
    logic [31:0] frame;
    bit by_timeout;
    int trigger;
  } release_t;

  typedef struct {
    longint t;
    int port;
    int packet;
    logic [31:0] frame;
    logic [31:0] last_released;
    bit last_valid;
  } relock_t;

  typedef struct {
    logic [31:0] frame;
    int count;
    int packet[SOURCES];
    bit by_timeout;
  } snapshot_t;

  // payload beat of a packet
  function automatic logic [255:0] payload_beat(int unsigned data_id, int beat);
    logic [255:0] value;
    logic [31:0] x;
    x = data_id * 32'h9E37_79B1 + beat * 32'h85EB_CA77 + 32'h2545_F491;
    if (x == 0) begin
      x = 32'h1;
    end
    for (int w = 0; w < 8; w++) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      value[32*w +: 32] = x;
    end
    return value;
  endfunction

  // block of one channel, even beat in the low half
  function automatic logic [511:0] payload_block(int unsigned data_id, int channel);
    return {payload_beat(data_id, 2*channel + 1), payload_beat(data_id, 2*channel)};
  endfunction

  function automatic longint delivered_key(logic [31:0] frame, int source);
    return {26'd0, frame, source[5:0]};
  endfunction

  // frame difference read as signed
  function automatic int signed frame_diff(logic [31:0] a, logic [31:0] b);
    logic [31:0] d;
    d = a - b;
    return int'(signed'(d));
  endfunction

  class ctb_model;

    // inputs
    packet_t packets[$];
    reg_write_t writes[$];
    longint drain_lo[$];
    longint drain_hi[$];
    logic [511:0] delivered[longint];
    int flush_link[$];
    longint flush_at[$];
    longint stop_at;
    bit flush_choice[int];

    // outputs
    block_t expected[$];
    outcome_t outcome[$];
    int accepted_lo[PORTS][SOURCES];
    int accepted_hi[PORTS][SOURCES];
    int dropped_lo[PORTS][SOURCES];
    int dropped_hi[PORTS][SOURCES];
    int port_lo[PORTS][PORT_COUNTERS];
    int port_hi[PORTS][PORT_COUNTERS];
    int frames_complete;
    int frames_timeout;
    int blocks_missing;
    int frames_drained;
    logic [31:0] final_base;
    bit final_locked;
    int ambiguous;
    string ambiguity[$];
    snapshot_t released[$];
    int flush_open[$];
    bit flush_taken[$];

    // registers
    bit reg_enable;
    int reg_source_count;
    logic [15:0] reg_group;
    int reg_timeout;

    // tracker
    logic [31:0] watermark[SOURCES];
    bit watermark_valid[SOURCES];
    slot_state_t slot_state[SLOTS];
    logic [31:0] slot_frame[SLOTS];
    int slot_packet[SLOTS][SOURCES];
    int slot_count[SLOTS];
    int slot_timeout[SLOTS];
    longint slot_open_lo[SLOTS];
    longint slot_open_hi[SLOTS];
    longint slot_free_at[SLOTS];
    logic [31:0] base;
    bit locked;
    logic [31:0] last_released;
    bit last_valid;
    bit pending_open;
    int drain_index;
    longint last_write_count;
    longint last_write_timeout;

    // ports
    int port_order[PORTS][$];
    int commit_next[PORTS];
    int queue[PORTS][$];
    bit head_offered[PORTS];
    longint port_next[PORTS];
    longint stream_end[PORTS][$];
    longint fifo_commit[PORTS][$];
    longint fifo_release[PORTS][$];
    int fifo_first[PORTS];
    int fifo_entry[int];
    judgement_t judgements[$];
    release_t releases[$];
    relock_t relocks[$];
    bit flush_cancelled[$];
    bit flush_swept[$];
    int flush_next;
    int doomed_packet[$];
    int doomed_flush[$];

    function new();
      reset();
    endfunction

    // clear inputs and outputs
    function void reset();
      packets.delete();
      writes.delete();
      drain_lo.delete();
      drain_hi.delete();
      delivered.delete();
      flush_link.delete();
      flush_at.delete();
      flush_choice.delete();
      stop_at = NEVER;
      clear_outputs();
    endfunction

    // the inputs of another model, for a run with other choices
    function void copy_inputs(ctb_model other);
      packets = other.packets;
      writes = other.writes;
      drain_lo = other.drain_lo;
      drain_hi = other.drain_hi;
      delivered = other.delivered;
      flush_link = other.flush_link;
      flush_at = other.flush_at;
      stop_at = other.stop_at;
      flush_choice = other.flush_choice;
    endfunction

    function void clear_outputs();
      expected.delete();
      outcome.delete();
      ambiguity.delete();
      released.delete();
      judgements.delete();
      releases.delete();
      relocks.delete();
      fifo_entry.delete();
      flush_open.delete();
      flush_taken.delete();
      ambiguous = 0;
      frames_complete = 0;
      frames_timeout = 0;
      blocks_missing = 0;
      frames_drained = 0;
      for (int p = 0; p < PORTS; p++) begin
        for (int s = 0; s < SOURCES; s++) begin
          accepted_lo[p][s] = 0;
          accepted_hi[p][s] = 0;
          dropped_lo[p][s] = 0;
          dropped_hi[p][s] = 0;
        end
        for (int c = 0; c < PORT_COUNTERS; c++) begin
          port_lo[p][c] = 0;
          port_hi[p][c] = 0;
        end
      end
    endfunction

    // An epoch cut by a reset leaves its last cycles undecided anyway.
    function void note(longint t, string text);
      if (t >= stop_at - TIME_MARGIN) begin
        return;
      end
      ambiguous++;
      if (ambiguity.size() < 20) begin
        ambiguity.push_back($sformatf("cycle %0d: %s", t, text));
      end
    endfunction

    function void count_port(int p, int counter);
      port_lo[p][counter]++;
      port_hi[p][counter]++;
    endfunction

    function void count_receive(int i, int counter);
      if (!packets[i].uncertain) begin
        port_lo[packets[i].link][counter]++;
      end
      port_hi[packets[i].link][counter]++;
    endfunction

    // register writes take effect at their acknowledge
    function void apply_write(reg_write_t w);
      case (w.addr)
        12'h001: reg_enable = w.data[0];
        12'h002: begin
          if (w.data >= SOURCE_COUNT_MIN && w.data <= SOURCES) begin
            reg_source_count = int'(w.data);
            last_write_count = w.t;
          end
        end
        12'h003: reg_group = w.data[15:0];
        12'h004: begin
          reg_timeout = int'(w.data[10:0]);
          last_write_timeout = w.t;
        end
        default: ;
      endcase
    endfunction

    // local checks of the port reader with given register values
    function automatic int local_cause(packet_t pk, bit enable, logic [15:0] group, int count);
      if (!enable) begin
        return DROP_DISABLED;
      end
      if (pk.group != group) begin
        return DROP_CHANNEL_GROUP;
      end
      if (int'(pk.source) >= count) begin
        return DROP_SOURCE;
      end
      return -1;
    endfunction

    // local check outcome under the register values around t
    function automatic int local_check(packet_t pk, longint t, output bit unsure);
      bit enable;
      logic [15:0] group;
      int count;
      int cause;
      int alternative;
      enable = 1'b0;
      group = 16'd0;
      count = SOURCES;
      unsure = 1'b0;
      cause = local_cause(pk, reg_enable, reg_group, reg_source_count);
      for (int i = 0; i < writes.size(); i++) begin
        if (writes[i].t > t - TIME_MARGIN && writes[i].t < t + TIME_MARGIN) begin
          unsure = 1'b1;
        end
      end
      if (unsure) begin
        // replay the writes up to a time on either side of t
        for (int side = 0; side < 2; side++) begin
          longint limit;
          limit = (side == 0) ? t - TIME_MARGIN : t + TIME_MARGIN;
          enable = 1'b0;
          group = 16'd0;
          count = SOURCES;
          for (int i = 0; i < writes.size(); i++) begin
            if (writes[i].t <= limit) begin
              case (writes[i].addr)
                12'h001: enable = writes[i].data[0];
                12'h002: if (writes[i].data >= SOURCE_COUNT_MIN && writes[i].data <= SOURCES) count = int'(writes[i].data);
                12'h003: group = writes[i].data[15:0];
                default: ;
              endcase
            end
          end
          alternative = local_cause(pk, enable, group, count);
          if (alternative != cause) begin
            return -2;
          end
        end
        unsure = 1'b0;
      end
      return cause;
    endfunction

    function bit is_delivered(int i);
      longint key;
      key = delivered_key(packets[i].frame, int'(packets[i].source[5:0]));
      if (!delivered.exists(key)) begin
        return 1'b0;
      end
      return delivered[key] == payload_block(packets[i].data_id, 0);
    endfunction

    // a packet of unsure outcome that was not delivered leaves no trace but its counts
    function void vanish(int i, longint t, bit open);
      outcome[i] = VERDICT_VANISHED;
      widen(i, open);
      if (fifo_entry.exists(i)) begin
        fifo_release[packets[i].link][fifo_entry[i]] = t + RELEASE_SEEN;
      end
    endfunction

    // Counts that such a packet may have made. One judged close to a flush may also have
    // been dropped, so both sides of it allow the same counts.
    function void widen(int i, bit open);
      int p;
      int s;
      p = packets[i].link;
      s = int'(packets[i].source[5:0]);
      if (packets[i].source < SOURCES) begin
        accepted_hi[p][s]++;
        if (open) begin
          dropped_hi[p][s]++;
        end
      end
      port_hi[p][DROP_DISABLED]++;
      port_hi[p][DROP_CHANNEL_GROUP]++;
      port_hi[p][DROP_SOURCE]++;
      if (packets[i].uncertain_rx) begin
        port_hi[p][RX_BAD_HEADER]++;
        port_hi[p][RX_LENGTH]++;
        port_hi[p][RX_MAC_ERROR]++;
      end
    endfunction

    function bit passed(int s, logic [31:0] frame);
      return watermark_valid[s] && frame_diff(watermark[s], frame) > 0;
    endfunction

    function void open_slot(int k, logic [31:0] frame, longint lo, longint hi);
      slot_state[k] = STATE_FILLING;
      slot_frame[k] = frame;
      for (int s = 0; s < SOURCES; s++) begin
        slot_packet[k][s] = -1;
      end
      slot_count[k] = reg_source_count;
      slot_timeout[k] = reg_timeout;
      slot_open_lo[k] = lo;
      slot_open_hi[k] = hi;
      if ((last_write_count > lo - TIME_MARGIN && last_write_count < hi + TIME_MARGIN) ||
          (last_write_timeout > lo - TIME_MARGIN && last_write_timeout < hi + TIME_MARGIN)) begin
        note(hi, $sformatf("slot %0d opens for frame %08h near a source_count or timeout_cycles write (cycles %0d, %0d)",
                           k, frame, last_write_count, last_write_timeout));
      end
    endfunction

    // tracker judgement of an offered descriptor
    function outcome_t judge(int i, longint t);
      outcome_t v;
      v = judge_rule(i, t);
      if (packets[i].swept && (v == VERDICT_ACCEPT || v == VERDICT_LATE)) begin
        v = resolve_swept(i, v);
        judgements[$].verdict = v;
      end
      return v;
    endfunction

    // A swept packet meets its frame's release in an unknown cycle, so the stream decides:
    // delivered means it was accepted no later than the release cycle, missing means late.
    function outcome_t resolve_swept(int i, outcome_t v);
      int k;
      int s;
      k = int'(packets[i].frame[1:0]);
      s = int'(packets[i].source[5:0]);
      if (v == VERDICT_ACCEPT && !is_delivered(i)) begin
        if (slot_packet[k][s] == i) begin
          slot_packet[k][s] = -1;
        end
        return VERDICT_LATE;
      end
      if (v == VERDICT_LATE && is_delivered(i)) begin
        foreach (released[r]) begin
          if (released[r].frame == packets[i].frame && released[r].packet[s] < 0 && s < released[r].count) begin
            snapshot_t shot;
            shot = released[r];
            shot.packet[s] = i;
            released[r] = shot;
            return VERDICT_ACCEPT;
          end
        end
      end
      return v;
    endfunction

    function outcome_t judge_rule(int i, longint t);
      logic [31:0] frame;
      int s;
      int k;
      int d;
      judgement_t j;
      frame = packets[i].frame;
      s = int'(packets[i].source[5:0]);
      j.t = t;
      j.port = packets[i].link;
      j.packet = i;
      j.frame = frame;
      j.source = s;
      j.passed = passed(s, frame);
      j.present = slot_frame[int'(frame[1:0])] == frame && slot_state[int'(frame[1:0])] != STATE_FREE &&
                  slot_packet[int'(frame[1:0])][s] >= 0;
      if (!locked) begin
        if (last_valid && frame_diff(frame, last_released) >= -LATE_WINDOW && frame_diff(frame, last_released) <= 0) begin
          j.verdict = VERDICT_LATE;
          judgements.push_back(j);
          return VERDICT_LATE;
        end
        // relock on this packet
        begin
          relock_t r;
          r.t = t;
          r.port = packets[i].link;
          r.packet = i;
          r.frame = frame;
          r.last_released = last_released;
          r.last_valid = last_valid;
          relocks.push_back(r);
        end
        // base's slot opens once free, also when this packet goes away while it waits
        base = frame;
        locked = 1'b1;
        pending_open = 1'b1;
        for (int w = 0; w < SOURCES; w++) begin
          watermark_valid[w] = 1'b0;
        end
        j.passed = 1'b0;
        j.present = 1'b0;
      end
      d = frame_diff(frame, base);
      k = int'(frame[1:0]);
      if (d < 0) begin
        j.verdict = VERDICT_LATE;
      end else if (d > 3) begin
        j.verdict = VERDICT_EARLY;
      end else if (slot_state[k] == STATE_FREE && s >= reg_source_count) begin
        // a source beyond the copy the slot would take is dropped, so every accepted block drains
        if (last_write_count > t - TIME_MARGIN && last_write_count < t + TIME_MARGIN) begin
          note(t, $sformatf("source %0d of frame %08h judged near a source_count write", s, frame));
        end
        j.verdict = VERDICT_EARLY;
      end else if (slot_state[k] == STATE_FREE) begin
        open_slot(k, frame, t, t);
        if (d == 0) begin
          pending_open = 1'b0;
        end
        j.verdict = VERDICT_ACCEPT;
      end else if (slot_state[k] == STATE_FILLING && slot_frame[k] == frame && s >= slot_count[k]) begin
        j.verdict = VERDICT_EARLY;
      end else if (slot_state[k] == STATE_FILLING && slot_frame[k] == frame) begin
        if (slot_packet[k][s] >= 0) begin
          j.verdict = VERDICT_DUPLICATE;
          check_duplicate(i, slot_packet[k][s], t);
        end else begin
          j.verdict = VERDICT_ACCEPT;
        end
      end else begin
        return VERDICT_NONE;
      end
      if (j.verdict == VERDICT_ACCEPT) begin
        slot_packet[k][s] = i;
        if (!watermark_valid[s] || frame_diff(frame, watermark[s]) > 0) begin
          watermark[s] = frame;
        end
        watermark_valid[s] = 1'b1;
      end
      judgements.push_back(j);
      return j.verdict;
    endfunction

    // first judgement at or after t, since judgements are kept in time order
    function int first_judgement(longint t);
      int lo;
      int hi;
      lo = 0;
      hi = judgements.size();
      while (lo < hi) begin
        int mid;
        mid = (lo + hi) / 2;
        if (judgements[mid].t < t) begin
          lo = mid + 1;
        end else begin
          hi = mid;
        end
      end
      return lo;
    endfunction

    // A judgement on another port close to a relock could have come first. Flag it when
    // the swap would change accept into drop or back; a release trigger cannot move.
    function void check_relocks();
      bit trigger[int];
      foreach (releases[r]) begin
        trigger[releases[r].trigger] = 1'b1;
      end
      foreach (relocks[r]) begin
        for (int n = first_judgement(relocks[r].t - ORDER_MARGIN); n < judgements.size() && judgements[n].t <= relocks[r].t + ORDER_MARGIN;
             n++) begin
          judgement_t j;
          int d;
          bit accepted;
          bit swapped;
          j = judgements[n];
          if (j.port == relocks[r].port || j.packet == relocks[r].packet || j.frame == relocks[r].frame || packets[j.packet].swept ||
              j.t < relocks[r].t - ORDER_MARGIN || j.t > relocks[r].t + ORDER_MARGIN || trigger.exists(j.packet)) begin
            continue;
          end
          accepted = (j.verdict == VERDICT_ACCEPT);
          if (j.t <= relocks[r].t) begin
            d = frame_diff(j.frame, relocks[r].frame);
            swapped = d >= 0 && d <= 3 && !j.present;
          end else begin
            d = frame_diff(j.frame, relocks[r].last_released);
            swapped = !(relocks[r].last_valid && d >= -LATE_WINDOW && d <= 0);
          end
          if (swapped != accepted) begin
            note(j.t, $sformatf("judgement of frame %08h on port %0d next to a relock on frame %08h from port %0d",
                                j.frame, j.port, relocks[r].frame, relocks[r].port));
          end
        end
      end
    endfunction

    // a duplicate close behind its twin on another port may swap with it
    function void check_duplicate(int i, int twin, longint t);
      int p;
      int q;
      int s;
      p = packets[i].link;
      q = packets[twin].link;
      s = int'(packets[i].source[5:0]);
      if (p == q) begin
        return;
      end
      for (int n = judgements.size() - 1; n >= 0; n--) begin
        if (judgements[n].packet == twin) begin
          if (judgements[n].t > t - ORDER_MARGIN) begin
            if (packets[i].data_id == packets[twin].data_id) begin
              accepted_hi[p][s]++;
              accepted_lo[q][s]--;
              dropped_hi[q][s]++;
              dropped_lo[p][s]--;
            end else begin
              note(t, $sformatf("duplicates of source %0d frame %08h on ports %0d and %0d too close to order",
                                s, packets[i].frame, q, p));
            end
          end
          break;
        end
      end
    endfunction

    function bit complete(int k);
      for (int s = 0; s < slot_count[k]; s++) begin
        if (slot_packet[k][s] < 0 && !passed(s, base)) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function void release_base(longint t, bit by_timeout, int trigger);
      int k;
      snapshot_t shot;
      release_t r;
      k = int'(base[1:0]);
      shot.frame = base;
      shot.count = slot_count[k];
      shot.by_timeout = by_timeout;
      for (int s = 0; s < SOURCES; s++) begin
        shot.packet[s] = slot_packet[k][s];
      end
      released.push_back(shot);
      r.t = t;
      r.window = by_timeout ? slot_open_hi[k] - slot_open_lo[k] : 0;
      r.frame = base;
      r.by_timeout = by_timeout;
      r.trigger = trigger;
      releases.push_back(r);
      if (by_timeout) begin
        frames_timeout++;
      end else begin
        frames_complete++;
      end
      slot_state[k] = STATE_CLOSING;
      if (drain_index < drain_hi.size()) begin
        slot_free_at[k] = drain_hi[drain_index];
      end else begin
        slot_free_at[k] = NEVER;
      end
      drain_index++;
      last_released = base;
      last_valid = 1'b1;
      for (int s = 0; s < SOURCES; s++) begin
        if (!passed(s, base)) begin
          watermark_valid[s] = 1'b0;
        end
      end
      base = base + 1;
      locked = 1'b0;
      for (int n = 0; n < SLOTS; n++) begin
        if (slot_state[n] == STATE_FILLING) begin
          locked = 1'b1;
        end
      end
      k = int'(base[1:0]);
      pending_open = locked && !(slot_state[k] == STATE_FILLING && slot_frame[k] == base);
    endfunction

    // free slots at their drain end and open base's slot when it is owed
    function void update_slots(longint t);
      int k;
      for (int n = 0; n < SLOTS; n++) begin
        if (slot_state[n] == STATE_CLOSING && slot_free_at[n] <= t) begin
          slot_state[n] = STATE_FREE;
        end
      end
      k = int'(base[1:0]);
      if (pending_open && slot_state[k] == STATE_FREE) begin
        longint lo;
        lo = t;
        for (int n = 0; n < drain_hi.size(); n++) begin
          if (drain_hi[n] == t) begin
            lo = drain_lo[n];
          end
        end
        open_slot(k, base, lo, t);
        pending_open = 1'b0;
      end
    endfunction

    function void check_release(longint t, int trigger);
      int k;
      for (int guard = 0; guard < SLOTS + 1; guard++) begin
        if (!locked) begin
          return;
        end
        k = int'(base[1:0]);
        if (!(slot_state[k] == STATE_FILLING && slot_frame[k] == base)) begin
          return;
        end
        if (complete(k)) begin
          if (t >= slot_open_lo[k] + slot_timeout[k] - TIME_MARGIN) begin
            note(t, $sformatf("frame %08h completes near its timeout", base));
          end
          release_base(t, 1'b0, trigger);
          trigger = -1;
        end else if (t >= slot_open_hi[k] + slot_timeout[k]) begin
          release_base(t, 1'b1, -1);
        end else begin
          return;
        end
        update_slots(t);
      end
    endfunction

    // receive checks at the header beat
    function void receive_header(int i);
      int p;
      int occupied;
      int unsure;
      p = packets[i].link;
      if (packets[i].kind == KIND_LOST) begin
        outcome[i] = VERDICT_RECEIVE;

        // The tail of a packet cut at the end of a receive reset may be taken for a header once.
        if (packets[i].remainder) begin
          port_hi[p][RX_BAD_HEADER]++;
        end
        return;
      end
      if (packets[i].magic != MAGIC) begin
        outcome[i] = VERDICT_RECEIVE;
        count_receive(i, RX_BAD_HEADER);
        return;
      end
      // skip the packets released well before, which stay released
      while (fifo_first[p] < fifo_commit[p].size() && fifo_release[p][fifo_first[p]] <= packets[i].t_head - TIME_MARGIN) begin
        fifo_first[p]++;
      end
      occupied = 0;
      unsure = 0;
      for (int n = fifo_first[p]; n < fifo_commit[p].size(); n++) begin
        if (fifo_commit[p][n] < packets[i].t_head) begin
          if (fifo_release[p][n] > packets[i].t_head + TIME_MARGIN) begin
            occupied++;
          end else if (fifo_release[p][n] > packets[i].t_head - TIME_MARGIN) begin
            unsure++;
          end
        end
      end
      if (occupied < FIFO_PACKETS && occupied + unsure >= FIFO_PACKETS) begin
        note(packets[i].t_head, $sformatf("packet FIFO of port %0d near full at a header", p));
      end
      if (occupied + unsure >= FIFO_PACKETS) begin
        outcome[i] = VERDICT_RECEIVE;
        count_receive(i, RX_OVERFLOW);
        return;
      end
      case (packets[i].kind)
        KIND_SHORT, KIND_LONG, KIND_KEEP: begin
          outcome[i] = VERDICT_RECEIVE;
          count_receive(i, RX_LENGTH);
        end
        KIND_MAC_ERROR: begin
          outcome[i] = VERDICT_RECEIVE;
          count_receive(i, RX_MAC_ERROR);
        end
        default: outcome[i] = VERDICT_NONE;
      endcase
    endfunction

    // first receive reset of a port that can still meet a judgement at t
    function int next_flush(int p, longint t);
      for (int n = flush_next; n < flush_at.size(); n++) begin
        if (flush_link[n] == p && flush_at[n] + FLUSH_SEEN + ORDER_MARGIN >= t) begin
          return n;
        end
      end
      return -1;
    endfunction

    // The top judges a port until it sees the flush, FLUSH_SEEN cycles after the receive
    // reset, and cancels the accepted packets after that. An uncertain packet that was not
    // delivered was therefore judged when the model offers it well before the flush, and
    // never offered well after it. Within ORDER_MARGIN of the flush either can be true, and
    // so can both for a packet that the receive side may have lost: the run takes the side
    // given in flush_choice, else the nearer one, and lists the packet.
    function fate_t flush_fate(int i, int p, longint t, output int n, output bit open);
      longint seen_at;
      bit taken;
      bit listed;
      n = next_flush(p, t);
      open = 1'b0;
      if (is_delivered(i)) begin
        return FATE_NORMAL;
      end
      if (!packets[i].uncertain) begin
        return (n >= 0 && t >= flush_at[n]) ? FATE_GONE : FATE_NORMAL;
      end
      if (n < 0) begin
        return FATE_GONE;
      end
      seen_at = flush_at[n] + FLUSH_SEEN;
      if (seen_at > t + VERDICT_CYCLES + 2 * STREAM_CYCLES + ORDER_MARGIN) begin
        return FATE_GONE;
      end
      if (t < seen_at - ORDER_MARGIN && !packets[i].uncertain_rx) begin
        return FATE_JUDGED;
      end
      taken = flush_choice.exists(i) ? flush_choice[i] : (t <= seen_at);
      open = 1'b1;
      listed = 1'b0;
      foreach (flush_open[o]) begin
        listed |= (flush_open[o] == i);
      end
      if (!listed) begin
        flush_open.push_back(i);
        flush_taken.push_back(taken);
      end
      return taken ? FATE_JUDGED : FATE_GONE;
    endfunction

    // a port's counter counts a packet judged well ahead of the receive reset
    function bit counted_before(fate_t fate, int n, longint t);
      return fate != FATE_JUDGED || t + ORDER_MARGIN < flush_at[n];
    endfunction

    // A cancel clears the presence bit, also of a released frame, and leaves the watermark.
    function void cancel_packet(int i, longint t);
      int k;
      int s;
      k = int'(packets[i].frame[1:0]);
      s = int'(packets[i].source[5:0]);
      outcome[i] = VERDICT_CANCELLED;
      if (slot_state[k] != STATE_FREE && slot_frame[k] == packets[i].frame && slot_packet[k][s] == i) begin
        slot_packet[k][s] = -1;
      end
      foreach (released[r]) begin
        if (released[r].packet[s] == i) begin
          snapshot_t shot;
          shot = released[r];
          shot.packet[s] = -1;
          released[r] = shot;
        end
      end
      if (fifo_release[packets[i].link][fifo_entry[i]] > t + RELEASE_SEEN) begin
        fifo_release[packets[i].link][fifo_entry[i]] = t + RELEASE_SEEN;
      end
    endfunction

    // cancel what the port had accepted once the top sees its flush
    function void cancel_flushed(int n, longint t);
      for (int d = doomed_packet.size() - 1; d >= 0; d--) begin
        if (doomed_flush[d] == n) begin
          cancel_packet(doomed_packet[d], t);
          doomed_packet.delete(d);
          doomed_flush.delete(d);
        end
      end
      stream_end[flush_link[n]].delete();
    endfunction

    // A receive reset empties the port, including a head that waits for its slot.
    function void flush_port(int p, longint t);
      int kept[$];
      bit head_kept;
      head_kept = 1'b0;
      foreach (queue[p][n]) begin
        if (is_delivered(queue[p][n])) begin
          head_kept |= (n == 0);
          kept.push_back(queue[p][n]);
        end else begin
          vanish(queue[p][n], t, 1'b0);
        end
      end
      queue[p] = kept;
      if (!head_kept) begin
        head_offered[p] = 1'b0;
      end
    endfunction

    // port reader and admission of one port in one cycle
    function void serve_port(int p, longint t);
      int i;
      int cause;
      bit unsure;
      outcome_t v;
      int s;
      int n;
      bit open;
      fate_t fate;
      if (queue[p].size() == 0 || port_next[p] > t) begin
        return;
      end
      i = queue[p][0];
      if (packets[i].t_commit + ADMIT_LATENCY > t) begin
        return;
      end
      while (stream_end[p].size() > 0 && stream_end[p][0] <= t) begin
        void'(stream_end[p].pop_front());
      end
      if (stream_end[p].size() >= 2) begin
        return;
      end
      s = int'(packets[i].source[5:0]);
      fate = flush_fate(i, p, t, n, open);
      if (fate == FATE_GONE) begin
        void'(queue[p].pop_front());
        head_offered[p] = 1'b0;
        vanish(i, t, open);
        port_next[p] = t + 1;
        return;
      end
      if (!head_offered[p]) begin
        cause = local_check(packets[i], t, unsure);
        if (cause == -2) begin
          if (is_delivered(i)) begin
            cause = -1;
          end else begin
            void'(queue[p].pop_front());
            vanish(i, t, open);
            port_next[p] = t + 1;
            return;
          end
        end
        if (cause >= 0) begin
          void'(queue[p].pop_front());
          outcome[i] = VERDICT_LOCAL;
          if (open) begin
            widen(i, open);
          end else if (counted_before(fate, n, t)) begin
            count_port(p, cause);
          end else begin
            port_hi[p][cause]++;
          end
          fifo_release[p][fifo_entry[i]] = t + 2 + RELEASE_SEEN;
          port_next[p] = t + 2;
          return;
        end
        head_offered[p] = 1'b1;
      end
      v = judge(i, t);
      if (v == VERDICT_NONE) begin
        port_next[p] = t + VERDICT_CYCLES;
        return;
      end
      void'(queue[p].pop_front());
      head_offered[p] = 1'b0;
      outcome[i] = v;
      port_next[p] = t + VERDICT_CYCLES;
      if (v == VERDICT_ACCEPT) begin
        longint finish;
        if (open) begin
          widen(i, open);
        end else begin
          accepted_hi[p][s]++;
          if (counted_before(fate, n, t)) begin
            accepted_lo[p][s]++;
          end
        end
        finish = t + VERDICT_CYCLES + STREAM_CYCLES;
        if (stream_end[p].size() > 0 && stream_end[p][$] + STREAM_CYCLES > finish) begin
          finish = stream_end[p][$] + STREAM_CYCLES;
        end
        stream_end[p].push_back(finish);
        fifo_release[p][fifo_entry[i]] = finish + RELEASE_SEEN;
      end else begin
        if (open) begin
          widen(i, open);
        end else begin
          dropped_hi[p][s]++;
          if (counted_before(fate, n, t)) begin
            dropped_lo[p][s]++;
          end
        end
        fifo_release[p][fifo_entry[i]] = t + 2 + RELEASE_SEEN;
      end
      check_release(t, i);

      // an accepted packet of a flushed port is cancelled, at once if the flush is seen
      if (v == VERDICT_ACCEPT && fate == FATE_JUDGED) begin
        if (flush_cancelled[n]) begin
          void'(stream_end[p].pop_back());
          cancel_packet(i, t);
        end else begin
          doomed_packet.push_back(i);
          doomed_flush.push_back(n);
        end
      end
    endfunction

    // judgements that a release close by in time may have turned
    function void check_releases();
      foreach (releases[r]) begin
        longint from;
        longint to;
        from = releases[r].t - ORDER_MARGIN;
        to = releases[r].t + (releases[r].by_timeout ? TIME_MARGIN : ORDER_MARGIN);
        if (releases[r].by_timeout) begin
          from = releases[r].t - releases[r].window - TIME_MARGIN;
        end
        for (int n = first_judgement(from); n < judgements.size() && judgements[n].t <= to; n++) begin
          if (judgements[n].t >= from && judgements[n].t <= to && judgements[n].packet != releases[r].trigger &&
              !packets[judgements[n].packet].swept) begin
            int d;
            bit turned;
            d = frame_diff(judgements[n].frame, releases[r].frame);
            turned = (d == SLOTS);
            if (d == 0 && !judgements[n].present) begin
              if (releases[r].by_timeout) begin
                turned = 1'b1;
              end else if (judgements[n].verdict == VERDICT_ACCEPT && judgements[n].passed) begin
                turned = 1'b1;
              end else if (judgements[n].verdict == VERDICT_LATE && judgements[n].t > releases[r].t) begin
                turned = 1'b1;
              end
            end
            if (turned) begin
              note(judgements[n].t, $sformatf("judgement of frame %08h source %0d close to the release of frame %08h",
                                              judgements[n].frame, judgements[n].source, releases[r].frame));
            end
          end
        end
      end
    endfunction

    // same stream, counters and final state as another run
    function bit same_outcome(ctb_model other);
      if (expected.size() != other.expected.size() || frames_complete != other.frames_complete ||
          frames_timeout != other.frames_timeout || blocks_missing != other.blocks_missing ||
          frames_drained != other.frames_drained || final_base != other.final_base ||
          final_locked != other.final_locked || ambiguous != other.ambiguous) begin
        return 1'b0;
      end
      if (released.size() != other.released.size()) begin
        return 1'b0;
      end

      // the stream follows from the packet of each block
      foreach (released[r]) begin
        if (released[r].frame != other.released[r].frame || released[r].count != other.released[r].count) begin
          return 1'b0;
        end
        for (int s = 0; s < released[r].count; s++) begin
          if (released[r].packet[s] != other.released[r].packet[s]) begin
            return 1'b0;
          end
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        for (int s = 0; s < SOURCES; s++) begin
          if (accepted_lo[p][s] != other.accepted_lo[p][s] || accepted_hi[p][s] != other.accepted_hi[p][s] ||
              dropped_lo[p][s] != other.dropped_lo[p][s] || dropped_hi[p][s] != other.dropped_hi[p][s]) begin
            return 1'b0;
          end
        end
        for (int c = 0; c < PORT_COUNTERS; c++) begin
          if (port_lo[p][c] != other.port_lo[p][c] || port_hi[p][c] != other.port_hi[p][c]) begin
            return 1'b0;
          end
        end
      end
      return 1'b1;
    endfunction

    // expected stream, channel-major
    function void build_stream();
      foreach (released[r]) begin
        for (int c = 0; c < CHANNELS; c++) begin
          for (int s = 0; s < released[r].count; s++) begin
            block_t b;
            int i;
            i = released[r].packet[s];
            b.frame = released[r].frame;
            b.channel = c;
            b.source = s;
            b.first = (c == 0 && s == 0);
            b.last = (c == CHANNELS - 1 && s == released[r].count - 1);
            b.missing = (i < 0);
            b.data = (i < 0) ? 512'd0 : payload_block(packets[i].data_id, c);
            b.t = 0;
            if (b.missing) begin
              blocks_missing++;
            end
            expected.push_back(b);
          end
        end
        frames_drained++;
      end
    endfunction

    // run the whole record of one reset epoch
    function void run();
      longint t;
      longint t_first;
      longint t_last;
      int head_next;
      int write_next;

      clear_outputs();
      reg_enable = 1'b0;
      reg_source_count = SOURCES;
      reg_group = 16'd0;
      reg_timeout = 600;
      for (int s = 0; s < SOURCES; s++) begin
        watermark[s] = 32'd0;
        watermark_valid[s] = 1'b0;
      end
      for (int k = 0; k < SLOTS; k++) begin
        slot_state[k] = STATE_FREE;
        slot_frame[k] = 32'd0;
        slot_count[k] = SOURCES;
        slot_timeout[k] = 600;
        slot_free_at[k] = NEVER;
        for (int s = 0; s < SOURCES; s++) begin
          slot_packet[k][s] = -1;
        end
      end
      base = 32'd0;
      locked = 1'b0;
      last_released = 32'd0;
      last_valid = 1'b0;
      pending_open = 1'b0;
      drain_index = 0;
      last_write_count = -NEVER;
      last_write_timeout = -NEVER;
      for (int p = 0; p < PORTS; p++) begin
        port_order[p].delete();
        queue[p].delete();
        stream_end[p].delete();
        fifo_commit[p].delete();
        fifo_release[p].delete();
        commit_next[p] = 0;
        fifo_first[p] = 0;
        head_offered[p] = 1'b0;
        port_next[p] = 0;
      end

      t_first = NEVER;
      t_last = 0;
      foreach (packets[i]) begin
        outcome.push_back(VERDICT_NONE);
        port_order[packets[i].link].push_back(i);
        if (packets[i].t_head < t_first) t_first = packets[i].t_head;
        if (packets[i].t_commit > t_last && packets[i].t_commit < NEVER) t_last = packets[i].t_commit;
      end
      foreach (writes[w]) begin
        if (writes[w].t < t_first) t_first = writes[w].t;
        if (writes[w].t > t_last) t_last = writes[w].t;
      end
      foreach (drain_hi[n]) begin
        if (drain_hi[n] > t_last) t_last = drain_hi[n];
      end
      if (t_first == NEVER) begin
        t_first = 0;
      end
      t_last = t_last + 4 * 2048 + 64;
      if (t_last > stop_at) begin
        t_last = stop_at;
      end

      head_next = 0;
      write_next = 0;
      flush_next = 0;
      flush_cancelled.delete();
      flush_swept.delete();
      doomed_packet.delete();
      doomed_flush.delete();
      foreach (flush_at[n]) begin
        flush_cancelled.push_back(1'b0);
        flush_swept.push_back(1'b0);
      end
      for (t = t_first; t <= t_last; t++) begin
        // apply register writes
        while (write_next < writes.size() && writes[write_next].t <= t) begin
          apply_write(writes[write_next]);
          write_next++;
        end

        // check headers
        while (head_next < packets.size() && packets[head_next].t_head <= t) begin
          receive_header(head_next);
          head_next++;
        end

        // commit whole good packets
        for (int p = 0; p < PORTS; p++) begin
          while (commit_next[p] < port_order[p].size() &&
                 packets[port_order[p][commit_next[p]]].t_commit <= t) begin
            int i;
            i = port_order[p][commit_next[p]];
            commit_next[p]++;
            if (outcome[i] == VERDICT_NONE) begin
              fifo_entry[i] = fifo_commit[p].size();
              fifo_commit[p].push_back(packets[i].t_commit);
              fifo_release[p].push_back(NEVER);
              queue[p].push_back(i);
            end
          end
        end

        // cancel and empty ports at receive resets
        for (int n = flush_next; n < flush_at.size() && flush_at[n] <= t; n++) begin
          if (!flush_cancelled[n] && t >= flush_at[n] + FLUSH_SEEN) begin
            cancel_flushed(n, t);
            flush_cancelled[n] = 1'b1;
          end
          if (!flush_swept[n] && t >= flush_at[n] + FLUSH_SEEN + ORDER_MARGIN) begin
            flush_port(flush_link[n], t);
            flush_swept[n] = 1'b1;
          end
        end
        while (flush_next < flush_at.size() && flush_swept[flush_next]) begin
          flush_next++;
        end

        // free drained slots
        update_slots(t);

        // judge offered descriptors
        for (int p = 0; p < PORTS; p++) begin
          serve_port(p, t);
        end

        // release on completion or timeout
        check_release(t, -1);
      end

      // judgements left waiting at the end
      for (int p = 0; p < PORTS; p++) begin
        foreach (queue[p][n]) begin
          outcome[queue[p][n]] = VERDICT_NONE;
        end
      end

      check_releases();
      check_relocks();
      build_stream();
      final_base = base;
      final_locked = locked;
    endfunction

  endclass

endpackage
