// Acquisition memory reference model
package amf_model_pkg;

  localparam int LANES = 8;
  localparam int NODE_ADDRESS = 1;
  localparam int MAX_ENTRIES = 24;

  // Register addresses
  localparam int REG_ID = 8'h00;
  localparam int REG_CONTROL = 8'h01;
  localparam int REG_LANE_DELAY = 8'h02;
  localparam int REG_TRIGGER = 8'h03;
  localparam int REG_WATERMARK = 8'h04;
  localparam int REG_RING_BASE = 8'h05;
  localparam int REG_RING_ROWS = 8'h06;
  localparam int REG_PRE_ROWS = 8'h07;
  localparam int REG_POST_ROWS = 8'h08;
  localparam int REG_READ_MASK = 8'h09;
  localparam int REG_BURST_LIMIT = 8'h0A;
  localparam int REG_FLUSH_TIMEOUT = 8'h0B;
  localparam int REG_DISP_SEQ = 8'h0C;
  localparam int REG_DISP_OFFSET = 8'h0D;
  localparam int REG_DISP_COLUMNS = 8'h0E;
  localparam int REG_DISP_ROWS = 8'h0F;
  localparam int REG_STATUS = 8'h10;
  localparam int REG_WRITE_ROW = 8'h11;
  localparam int REG_ACK_ROW = 8'h12;
  localparam int REG_OVERFLOW_ROWS = 8'h13;
  localparam int REG_DROPPED_TRIGGERS = 8'h14;
  localparam int REG_LAST_SEQ = 8'h15;
  localparam int REG_FILL = 8'h16;

  localparam bit [31:0] ID_VALUE = 32'h414D_4601;

  // Status bits
  localparam int ST_RUNNING = 0;
  localparam int ST_LANE_FAULT = 1;
  localparam int ST_OVERFLOW = 2;
  localparam int ST_TRIGGER_DROPPED = 3;
  localparam int ST_DISP_ERROR = 4;
  localparam int ST_STOPPING = 5;
  localparam int ST_AXI_ERROR = 6;

  // Stream indexes
  localparam int MEAS = 0;
  localparam int HOST = 1;
  localparam int DISP = 2;

  // Display request kinds
  localparam int EXPECT_SPAN = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_EITHER = 2;

  // Outcome of a DISP_START
  localparam int START_TAKEN = 0;
  localparam int START_IGNORED = 1;
  localparam int START_EITHER = 2;

  // Decimator state as the disp pins show it
  localparam int DECIMATOR_FREE = 0;
  localparam int DECIMATOR_BUSY = 1;
  localparam int DECIMATOR_UNKNOWN = 2;

  function automatic bit is_control(int address);
    return address >= REG_CONTROL && address <= REG_DISP_ROWS;
  endfunction

  function automatic bit [31:0] register_mask(int address);
    case (address)
      REG_CONTROL:       return 32'h0000_0001;
      REG_LANE_DELAY:    return 32'h00FF_FFFF;
      REG_TRIGGER:       return 32'h0000_0F07;
      REG_WATERMARK:     return 32'h0000_01FF;
      REG_RING_BASE:     return 32'hFFFF_FE00;
      REG_RING_ROWS:     return 32'h00FF_FFF0;
      REG_PRE_ROWS:      return 32'h0000_FFFF;
      REG_POST_ROWS:     return 32'h0000_FFFF;
      REG_READ_MASK:     return 32'h0000_FFFF;
      REG_BURST_LIMIT:   return 32'h0000_0FFF;
      REG_FLUSH_TIMEOUT: return 32'h0000_FFFF;
      REG_DISP_SEQ:      return 32'h0000_00FF;
      REG_DISP_OFFSET:   return 32'hFFFF_FFFF;
      REG_DISP_COLUMNS:  return 32'h0000_FFFF;
      REG_DISP_ROWS:     return 32'h0000_FFFF;
      default:           return 32'h0;
    endcase
  endfunction

  function automatic bit [31:0] register_reset(int address);
    case (address)
      REG_TRIGGER:       return 32'h0000_0400;
      REG_WATERMARK:     return 32'd256;
      REG_RING_ROWS:     return 32'd1024;
      REG_BURST_LIMIT:   return 32'h0000_0888;
      REG_FLUSH_TIMEOUT: return 32'd256;
      REG_DISP_ROWS:     return 32'd1;
      default:           return 32'h0;
    endcase
  endfunction

  function automatic int popcount8(bit [7:0] value);
    int count = 0;
    for (int i = 0; i < 8; i++) count += value[i];
    return count;
  endfunction

  // Pseudo-random numbers, the same in every simulator
  class amf_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      longint unsigned product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // Control values as the core uses them
  class amf_config;
    bit [31:0] value[16];

    function new();
      for (int a = 0; a < 16; a++) value[a] = register_reset(a);
    endfunction

    function amf_config copy();
      amf_config other = new();
      other.value = value;
      return other;
    endfunction

    function bit run();
      return value[REG_CONTROL][0];
    endfunction

    function int lane_delay(int lane);
      return int'((value[REG_LANE_DELAY] >> (3 * lane)) & 7);
    endfunction

    function int trigger_lane();
      return int'(value[REG_TRIGGER][2:0]);
    endfunction

    function int skew_limit();
      int limit = int'(value[REG_TRIGGER][11:8]);
      return limit == 0 ? 1 : limit;
    endfunction

    function bit [31:0] ring_base();
      return value[REG_RING_BASE] & 32'hFFFF_FE00;
    endfunction

    function int ring_rows();
      int rows = int'(value[REG_RING_ROWS] & 32'h00FF_FFF0);
      return rows < 64 ? 64 : rows;
    endfunction

    function int pre_rows();
      return int'(value[REG_PRE_ROWS][15:0]);
    endfunction

    function int post_rows();
      return int'(value[REG_POST_ROWS][15:0]);
    endfunction

    function bit [7:0] mask(int reader);
      return reader == MEAS ? value[REG_READ_MASK][7:0] : value[REG_READ_MASK][15:8];
    endfunction

    function int burst_limit(int reader);
      int limit = int'((value[REG_BURST_LIMIT] >> (4 * reader)) & 15);
      if (limit == 0) return 1;
      if (limit > 8) return 8;
      return limit;
    endfunction

    function int flush_timeout();
      int timeout = int'(value[REG_FLUSH_TIMEOUT][15:0]);
      return timeout == 0 ? 1 : timeout;
    endfunction

    function int disp_rows();
      int rows = int'(value[REG_DISP_ROWS][15:0]);
      return rows == 0 ? 1 : rows;
    endfunction
  endclass

  // One window or span as it came out of a stream
  class amf_packet;
    int stream;
    int epoch;
    bit [31:0] user_first;
    bit [31:0] user_last;
    bit [31:0] words[$];
    bit [31:0] beat_user[$];
    bit [31:0] beat_keep[$];
    bit [255:0] beat_data[$];
    bit last_empty;
    int beats;
    longint first_cycle;
    longint last_cycle;
    bit stop_at_end;
  endclass

  // Display span requested by the bench
  class amf_span_request;
    int kind;
    bit [7:0] seq;
    int offset;
    int columns;
    int rows;
    longint cycle;
  endclass

  // Value of a control field over time
  class amf_history;
    longint cycle[$];
    int value[$];

    function void set(longint at_cycle, int new_value);
      cycle.push_back(at_cycle);
      value.push_back(new_value);
    endfunction

    // Values in effect at some time between the two cycles
    function void values_between(longint from_cycle, longint to_cycle, ref int result[$]);
      int earlier = -1;
      result.delete();
      for (int i = 0; i < cycle.size(); i++) begin
        if (cycle[i] <= from_cycle) earlier = i;
        else if (cycle[i] <= to_cycle) result.push_back(value[i]);
      end
      if (earlier >= 0) result.push_front(value[earlier]);
    endfunction
  endclass

  class amf_model;
    amf_random rng;
    bit [29:0] lane_key[LANES];
    bit [29:0] mix_odd;
    bit [29:0] mix_inverse;

    // Driven samples, indexed by sample number
    bit [15:0] sample_marks[$];
    longint sample_cycle[$];
    int lane_last_sample[LANES];

    // Misses
    int errors;
    int checks;
    longint now;

    // Current acquisition
    int epoch;
    amf_config config_now;
    amf_config config_next;
    bit armed;
    bit previous_done;
    int row_sample[$];
    bit row_intact[$];
    int candidate_rows[$];
    int gap_rows;
    int aw_next_row;
    int acked_rows;
    longint aw_cycle[$];
    int aw_end_row[$];
    longint start_after_cycle;
    longint start_before_cycle;
    bit stop_requested;
    bit seq_base_known;
    int seq_base;
    bit epoch_active;

    // Window fields that change during an acquisition
    amf_history pre_history;
    amf_history post_history;
    amf_history mask_history[2];

    // Streams
    amf_packet open_packet[3];
    amf_packet meas_packets[$];
    amf_packet host_packets[$];
    amf_packet disp_packets[$];
    amf_span_request span_requests[$];
    int stream_beats[3];

    // Beats of each span taken and not yet ended (0 where the count is not
    // known), and the decimator's state at each cycle where it changed
    int span_beats[$];
    longint decimator_cycle[$];
    int decimator_state[$];

    // Results of the resolved windows
    int seq_row[int];
    int seq_entry[int];
    int windows_checked;
    int spans_checked;
    int cut_windows;
    int cut_spans;
    int error_records;

    function new(int seed_value);
      rng = new(longint'(seed_value) + 1);
      mix_odd = 30'h1F3A_5C6B | 30'h1;
      mix_inverse = mix_odd;
      repeat (5) mix_inverse = mix_inverse * (30'd2 - mix_odd * mix_inverse);
      for (int lane = 0; lane < LANES; lane++) begin
        lane_key[lane] = 30'(rng.next());
        lane_last_sample[lane] = -1;
      end
      config_now = new();
      config_next = new();
      pre_history = new();
      post_history = new();
      foreach (mask_history[k]) mask_history[k] = new();
      epoch = 0;
      seq_base_known = 1;
      seq_base = 0;
      stream_beats = '{default: 0};
    endfunction

    function void miss(string text);
      errors++;
      if (errors <= 40) $display("MISS cycle %0d: %s", now, text);
      if (errors == 40) $display("MISS: further misses are counted but not printed");
    endfunction

    function void check(bit condition, string text);
      checks++;
      if (!condition) miss(text);
    endfunction

    // Sample encoding
    function bit [29:0] encode(int lane, int sample);
      bit [29:0] x = 30'(sample) ^ lane_key[lane];
      x = x * mix_odd;
      x = x ^ (x >> 15);
      return x;
    endfunction

    function int decode(int lane, bit [31:0] word);
      bit [29:0] x = {word[30:16], word[14:0]};
      x = x ^ (x >> 15);
      x = x * mix_inverse;
      x = x ^ lane_key[lane];
      return int'(x);
    endfunction

    function bit [31:0] driven_word(int lane, int sample, bit [1:0] junk);
      bit [29:0] x = encode(lane, sample);
      return {junk[1], x[29:15], junk[0], x[14:0]};
    endfunction

    function bit [31:0] stored_word(int lane, int sample);
      bit [29:0] x = encode(lane, sample);
      bit [15:0] marks = sample_marks[sample];
      return {marks[2 * lane + 1], x[29:15], marks[2 * lane], x[14:0]};
    endfunction

    function int new_sample(bit [15:0] marks, longint cycle);
      sample_marks.push_back(marks);
      sample_cycle.push_back(cycle);
      return sample_marks.size() - 1;
    endfunction

    function void lane_driven(int lane, int sample);
      lane_last_sample[lane] = sample;
    endfunction

    // Acquisition starts and ends
    function void arm(amf_config values, bit old_done, longint after_cycle, longint before_cycle);
      config_next = values.copy();
      armed = 1;
      previous_done = old_done || !epoch_active;
      start_after_cycle = after_cycle;
      start_before_cycle = before_cycle;
    endfunction

    function void begin_epoch();
      epoch++;
      config_now = config_next.copy();
      armed = 0;
      epoch_active = 1;
      row_sample.delete();
      row_intact.delete();
      candidate_rows.delete();
      gap_rows = 0;
      aw_next_row = 0;
      acked_rows = 0;
      aw_cycle.delete();
      aw_end_row.delete();
      stop_requested = 0;
      seq_row.delete();
      seq_entry.delete();
      $display("model: acquisition %0d at base 0x%08h, %0d rows, trigger lane %0d", epoch,
               config_now.ring_base(), config_now.ring_rows(), config_now.trigger_lane());
    endfunction

    // Core reset: drop what is in flight and restart the sequence numbers
    function void core_reset();
      finish_epoch(0, 0, 0, 0, 0, 0, 0);
      check_spans(0);
      span_requests.delete();
      span_beats.delete();
      foreach (open_packet[k]) open_packet[k] = null;
      seq_base_known = 1;
      seq_base = 0;
      armed = 0;
      epoch_active = 0;
    endfunction

    // DDR write side
    function int present_aw(bit [31:0] address, int length);
      int first;
      bit [31:0] expected;
      if (armed) begin
        expected = config_now.ring_base() + 32 * (aw_next_row % config_now.ring_rows());
        if (previous_done || !epoch_active || address != expected) begin
          if (epoch_active) begin
            check(acked_rows == aw_next_row,
                  $sformatf("start not held: %0d of %0d rows acknowledged when the next acquisition wrote",
                            acked_rows, aw_next_row));
            finish_epoch(0, 0, 0, 0, 0, 0, 0);
          end
          begin_epoch();
        end
      end
      if (!epoch_active) begin
        miss($sformatf("AW 0x%08h while no acquisition is expected", address));
        return -1;
      end
      expected = config_now.ring_base() + 32 * (aw_next_row % config_now.ring_rows());
      check(address == expected, $sformatf("AW address 0x%08h, expected row %0d at 0x%08h",
                                           address, aw_next_row, expected));
      check((aw_next_row % 16) + length <= 16,
            $sformatf("AW of %0d rows from row %0d leaves its 512-byte block", length, aw_next_row));
      first = aw_next_row;
      aw_next_row += length;
      aw_cycle.push_back(now);
      aw_end_row.push_back(aw_next_row);
      return first;
    endfunction

    function void burst_acknowledged(int burst_epoch, int rows);
      if (burst_epoch == epoch) acked_rows += rows;
    endfunction

    function void add_row(int row, int row_epoch, bit [255:0] data);
      int samples[LANES];
      int sample;
      bit intact = 1;
      string text;
      if (row_epoch != epoch) begin
        miss($sformatf("W beat of an earlier acquisition (row %0d)", row));
        return;
      end
      if (row != row_sample.size()) begin
        miss($sformatf("row %0d written out of order, expected row %0d", row, row_sample.size()));
        return;
      end
      for (int lane = 0; lane < LANES; lane++) samples[lane] = decode(lane, data[32 * lane +: 32]);
      sample = samples[config_now.trigger_lane()];
      for (int lane = 0; lane < LANES; lane++) begin
        if (samples[lane] < 0 || samples[lane] >= sample_marks.size() ||
            samples[lane] > lane_last_sample[lane]) begin
          intact = 0;
          text = $sformatf("row %0d lane %0d holds a word never driven (0x%08h)", row, lane,
                           data[32 * lane +: 32]);
        end else if (samples[lane] != sample) begin
          intact = 0;
          text = $sformatf("row %0d mixes samples: lane %0d has %0d, trigger lane has %0d", row, lane,
                           samples[lane], sample);
        end else if (data[32 * lane +: 32] != stored_word(lane, sample)) begin
          intact = 0;
          text = $sformatf("row %0d lane %0d marks 0x%08h, expected 0x%08h", row, lane,
                           data[32 * lane +: 32], stored_word(lane, sample));
        end
      end
      if (intact && row == 0) begin
        if (start_after_cycle >= 0 && sample_cycle[sample] < start_after_cycle) begin
          intact = 0;
          text = $sformatf("first row holds sample %0d from cycle %0d, before the start at cycle %0d",
                           sample, sample_cycle[sample], start_after_cycle);
        end
        if (start_before_cycle >= 0 && sample > 0 && sample_cycle[sample - 1] >= start_before_cycle) begin
          intact = 0;
          text = $sformatf("first row holds sample %0d, but sample %0d at cycle %0d came after the start",
                           sample, sample - 1, sample_cycle[sample - 1]);
        end
      end
      if (intact && row > 0) begin
        if (row_sample[row - 1] >= 0 && sample <= row_sample[row - 1]) begin
          intact = 0;
          text = $sformatf("row %0d holds sample %0d, not after row %0d's sample %0d", row, sample,
                           row - 1, row_sample[row - 1]);
        end else if (row_sample[row - 1] >= 0) gap_rows += sample - row_sample[row - 1] - 1;
      end
      checks++;
      if (!intact) begin
        miss(text);
        sample = -1;
      end
      row_sample.push_back(sample);
      row_intact.push_back(intact);
      if (intact && sample_marks[sample][2 * config_now.trigger_lane() +: 2] != 0)
        candidate_rows.push_back(row);
    endfunction

    function int rows_written();
      return row_sample.size();
    endfunction


    // Rows covered by AWs granted before the cycle. A grant shows on AWVALID later, so the first
    // two AWs presented after the cycle count as granted before it.
    function int aw_rows_granted_by(longint at_cycle);
      int rows = 0;
      int after = 0;
      foreach (aw_cycle[i]) begin
        if (aw_cycle[i] <= at_cycle) rows = aw_end_row[i];
        else if (after < 2) begin
          rows = aw_end_row[i];
          after++;
        end
      end
      return rows;
    endfunction

    function bit row_known(int row);
      return row >= 0 && row < row_sample.size() && row_sample[row] >= 0;
    endfunction

    // Streams
    function void stream_beat(int stream, bit [255:0] data, bit [31:0] keep, bit last, bit [31:0] user,
                              longint cycle);
      amf_packet packet = open_packet[stream];
      int words;
      stream_beats[stream]++;
      if (packet == null) begin
        packet = new();
        packet.stream = stream;
        packet.epoch = epoch;
        packet.user_first = user;
        packet.first_cycle = cycle;
        open_packet[stream] = packet;
      end
      packet.beats++;
      packet.beat_data.push_back(data);
      packet.beat_keep.push_back(keep);
      packet.beat_user.push_back(user);
      if (stream != DISP) begin
        check((user & ~32'h20) == (packet.user_first & ~32'h20),
              $sformatf("%s tuser 0x%08h changed within a window (first 0x%08h)", stream_name(stream),
                        user, packet.user_first));
        if (!last) check(keep == 32'hFFFF_FFFF && !user[5],
                         $sformatf("%s tkeep 0x%08h tuser 0x%08h before the last beat", stream_name(stream), keep,
                                   user));
        words = 0;
        while (words < 8 && keep[4 * words +: 4] == 4'hF) words++;
        check(keep == (words == 8 ? 32'hFFFF_FFFF : (32'h1 << (4 * words)) - 1),
              $sformatf("%s tkeep 0x%08h is not whole words from byte 0", stream_name(stream), keep));
        for (int w = 0; w < words; w++) packet.words.push_back(data[32 * w +: 32]);
        if (last && keep == 0) packet.last_empty = 1;
      end
      if (last && stream == DISP && span_beats.size() > 0) void'(span_beats.pop_front());
      if (last) begin
        packet.user_last = user;
        packet.last_cycle = cycle;
        packet.stop_at_end = stop_requested;
        push_packet(stream, packet);
        open_packet[stream] = null;
      end
    endfunction

    // Finished packets, one queue for each stream
    function void push_packet(int stream, amf_packet packet);
      case (stream)
        MEAS: meas_packets.push_back(packet);
        HOST: host_packets.push_back(packet);
        default: disp_packets.push_back(packet);
      endcase
    endfunction

    function int packet_count(int stream);
      case (stream)
        MEAS: return meas_packets.size();
        HOST: return host_packets.size();
        default: return disp_packets.size();
      endcase
    endfunction

    function amf_packet packet_at(int stream, int index);
      case (stream)
        MEAS: return meas_packets[index];
        HOST: return host_packets[index];
        default: return disp_packets[index];
      endcase
    endfunction

    function amf_packet pop_packet(int stream);
      case (stream)
        MEAS: return meas_packets.pop_front();
        HOST: return host_packets.pop_front();
        default: return disp_packets.pop_front();
      endcase
    endfunction

    function string stream_name(int stream);
      return stream == MEAS ? "meas" : stream == HOST ? "host" : "disp";
    endfunction

    // A span that opens is counted as taken by the decimator from now on. One
    // whose record has already ended does not open.
    function void request_span(int kind, bit [7:0] seq, int offset, int columns, int rows, longint cycle,
                               bit opens = 1);
      amf_span_request request = new();
      if (opens) span_beats.push_back(kind == EXPECT_SPAN ? columns : kind == EXPECT_ERROR ? 1 : 0);
      request.kind = kind;
      request.seq = seq;
      request.offset = offset;
      request.columns = columns;
      request.rows = rows;
      request.cycle = cycle;
      span_requests.push_back(request);
    endfunction

    // The decimator is busy until it has passed the last beat of its span to
    // the two output registers. So it is free while the pins hold that beat,
    // and busy while they hold nothing or a beat with two or more behind it.
    // With one behind, the last beat may or may not have been passed yet. The
    // beat count is exact only for a span that is not cut.
    function void display_pins(longint at_cycle, bit valid, bit last);
      int taken = open_packet[DISP] == null ? 0 : open_packet[DISP].beats;
      int behind;
      int state;
      if (span_beats.size() == 0) state = DECIMATOR_FREE;
      else if (span_beats.size() > 1 || span_beats[0] == 0) state = DECIMATOR_UNKNOWN;
      else if (!valid) state = DECIMATOR_BUSY;
      else begin
        behind = span_beats[0] - taken - 1;
        if (behind == 0 && last) state = DECIMATOR_FREE;
        else if (behind >= 2 && !last) state = DECIMATOR_BUSY;
        else state = DECIMATOR_UNKNOWN;
      end
      if (decimator_state.size() == 0 || decimator_state[decimator_state.size() - 1] != state) begin
        decimator_cycle.push_back(at_cycle);
        decimator_state.push_back(state);
      end
    endfunction

    // A DISP_START that reaches the core between the two cycles is taken if
    // the decimator is free in every one of them, and ignored if it is busy
    // in every one
    function int display_start_outcome(longint from_cycle, longint to_cycle);
      bit seen[3] = '{default: 0};
      int state = DECIMATOR_FREE;
      for (int i = 0; i < decimator_cycle.size(); i++) begin
        if (decimator_cycle[i] <= from_cycle) state = decimator_state[i];
        else if (decimator_cycle[i] <= to_cycle) seen[decimator_state[i]] = 1;
      end
      seen[state] = 1;
      if (seen[DECIMATOR_FREE] && !seen[DECIMATOR_BUSY] && !seen[DECIMATOR_UNKNOWN]) return START_TAKEN;
      if (seen[DECIMATOR_BUSY] && !seen[DECIMATOR_FREE] && !seen[DECIMATOR_UNKNOWN]) return START_IGNORED;
      return START_EITHER;
    endfunction

    // Expected words of one row under a mask
    function void row_words(int row, bit [7:0] mask, ref bit [31:0] result[$]);
      for (int lane = 0; lane < LANES; lane++)
        if (mask[lane]) result.push_back(row_known(row) ? stored_word(lane, row_sample[row]) : 32'hDEAD_BEEF);
    endfunction

    function int unwrap_seq(int base, bit [7:0] seq);
      return base + int'(8'(seq - 8'(base)));
    endfunction

    // Checks of one window against the trigger at row T
    function bit window_matches(amf_packet packet, int trigger_row, int pre, int post, bit [7:0] mask,
                                bit report);
      bit [31:0] expected[$];
      int first = trigger_row - pre;
      int rows = pre + post + 1;
      int width = popcount8(mask);
      int sent = packet.words.size();
      int full = width * rows;
      bit cut = packet.user_last[5];
      string name = stream_name(packet.stream);
      if (width == 0) return 0;
      if (!report && cut != (sent < full)) return 0;
      if (sent > full || (sent < full && (sent % width) != 0)) begin
        if (report) miss($sformatf("%s window of trigger row %0d sent %0d words, full window %0d (mask 0x%02h)",
                                   name, trigger_row, sent, full, mask));
        return 0;
      end
      for (int r = 0; r < (sent + width - 1) / width; r++) row_words(first + r, mask, expected);
      for (int w = 0; w < sent; w++)
        if (packet.words[w] != expected[w]) begin
          if (report) miss($sformatf("%s window of trigger row %0d word %0d is 0x%08h, expected 0x%08h (row %0d)",
                                     name, trigger_row, w, packet.words[w], expected[w], first + w / width));
          return 0;
        end
      if (!report) return 1;
      check(cut == (sent < full), $sformatf("%s window of trigger row %0d: CUT %0d with %0d of %0d words",
                                            name, trigger_row, cut, sent, full));
      if (sent == full) begin
        check(packet.beats == (full + 7) / 8 && !packet.last_empty,
              $sformatf("%s window of trigger row %0d: %0d beats for %0d words", name, trigger_row,
                        packet.beats, full));
      end else begin
        int next_row = first + sent / width;
        bit overwritten = aw_rows_granted_by(packet.last_cycle) > next_row + config_now.ring_rows();
        bit beyond_end = packet.stop_at_end && next_row >= row_sample.size();
        cut_windows++;
        check(packet.beats == (sent + 7) / 8 + ((sent % 8) == 0 && packet.last_empty ? 1 : 0) ||
              (sent % 8 == 0 && sent > 0 && packet.beats == sent / 8),
              $sformatf("%s cut window of trigger row %0d: %0d beats for %0d words", name, trigger_row,
                        packet.beats, sent));
        check(overwritten || beyond_end,
              $sformatf("%s window of trigger row %0d cut at row %0d while that row was readable (AW rows %0d, ring %0d, stop %0d, rows %0d)",
                        name, trigger_row, next_row, aw_rows_granted_by(packet.last_cycle), config_now.ring_rows(),
                        packet.stop_at_end, row_sample.size()));
      end
      return 1;
    endfunction

    // A reader takes its mask when it starts a window, after the trigger and before the first beat
    function void allowed_masks(amf_packet packet, int trigger_row, ref int masks[$]);
      longint trigger_cycle = row_known(trigger_row) ? sample_cycle[row_sample[trigger_row]] : packet.first_cycle;
      mask_history[packet.stream].values_between(trigger_cycle - 64, packet.first_cycle, masks);
    endfunction

    function void allowed_counts(amf_history history, int trigger_row, ref int values[$]);
      longint at_cycle = row_known(trigger_row) ? sample_cycle[row_sample[trigger_row]] : now;
      history.values_between(at_cycle - 64, at_cycle + 8, values);
    endfunction

    // Find the trigger row of a window whose sequence number is not yet resolved
    function int find_trigger(amf_packet packet, int after_row);
      int pre_used = int'(packet.user_first[31:16]);
      int masks[$];
      int posts[$];
      if (packet.user_first[6]) return pre_used;
      if (packet.words.size() == 0) return -1;
      foreach (candidate_rows[c]) begin
        int t = candidate_rows[c];
        if (t <= after_row || t < pre_used) continue;
        allowed_masks(packet, t, masks);
        allowed_counts(post_history, t, posts);
        foreach (masks[m])
          foreach (posts[p])
            if (window_matches(packet, t, pre_used, posts[p], 8'(masks[m]), 0)) return t;
      end
      return -1;
    endfunction

    function void check_window(amf_packet packet, int trigger_row);
      int pre_used = int'(packet.user_first[31:16]);
      int masks[$];
      int posts[$];
      int pres[$];
      bit [1:0] marks;
      bit matched = 0;
      string name = stream_name(packet.stream);
      windows_checked++;
      if (!row_known(trigger_row)) begin
        miss($sformatf("%s window seq %0d: trigger row %0d was never written", name,
                       packet.user_first[15:8], trigger_row));
        return;
      end
      marks = sample_marks[row_sample[trigger_row]][2 * config_now.trigger_lane() +: 2];
      check(marks != 0, $sformatf("%s window seq %0d names row %0d, which holds no trigger mark", name,
                                  packet.user_first[15:8], trigger_row));
      check(packet.user_first[7] == (marks == 2'b10),
            $sformatf("%s window of trigger row %0d: sample bit %0d, marks %b", name, trigger_row,
                      packet.user_first[7], marks));
      allowed_counts(pre_history, trigger_row, pres);
      allowed_counts(post_history, trigger_row, posts);
      if (packet.user_first[6]) begin
        bit any_larger = 0;
        foreach (pres[i]) if (pres[i] > trigger_row) any_larger = 1;
        check(pre_used == trigger_row && any_larger,
              $sformatf("%s window of trigger row %0d: PRE_CUT with count %0d", name, trigger_row, pre_used));
      end else begin
        bit any_equal = 0;
        foreach (pres[i]) if (pres[i] == pre_used && pres[i] <= trigger_row) any_equal = 1;
        check(any_equal, $sformatf("%s window of trigger row %0d: pre count %0d not as programmed (%0d)",
                                   name, trigger_row, pre_used, pres[pres.size() - 1]));
      end
      allowed_masks(packet, trigger_row, masks);
      foreach (masks[m])
        foreach (posts[p])
          if (!matched && window_matches(packet, trigger_row, pre_used, posts[p], 8'(masks[m]), 0)) begin
            matched = 1;
            void'(window_matches(packet, trigger_row, pre_used, posts[p], 8'(masks[m]), 1));
          end
      if (!matched) begin
        miss($sformatf("%s window seq %0d of trigger row %0d (pre %0d, %0d words, %0d beats) matches no mask or post count",
                       name, packet.user_first[15:8], trigger_row, pre_used, packet.words.size(), packet.beats));
        if (masks.size() > 0 && posts.size() > 0)
          void'(window_matches(packet, trigger_row, pre_used, posts[posts.size() - 1],
                               8'(masks[masks.size() - 1]), 1));
      end
    endfunction

    // Decimator records
    function bit [31:0] column_value(int first_row, int rows, int lane);
      int low = 4096;
      int high = -4096;
      for (int r = first_row; r < first_row + rows; r++) begin
        bit [31:0] word;
        int sample0;
        int sample1;
        if (!row_known(r)) continue;
        word = stored_word(lane, row_sample[r]);
        sample0 = int'($signed(word[11:0]));
        sample1 = int'($signed(word[27:16]));
        if (sample0 < low) low = sample0;
        if (sample1 < low) low = sample1;
        if (sample0 > high) high = sample0;
        if (sample1 > high) high = sample1;
      end
      return {16'(high), 16'(low)};
    endfunction

    function void check_span(amf_span_request request, amf_packet packet);
      bit is_error = packet.beats == 1 && packet.user_last[8];
      int trigger_row;
      int first;
      bit start_cut;
      int complete;
      bit cut;
      spans_checked++;
      if (request.kind == EXPECT_ERROR || (request.kind == EXPECT_EITHER && is_error)) begin
        error_records++;
        check(is_error && packet.beat_keep[0] == 0 && packet.user_last[7:0] == request.seq &&
              packet.user_last[9] == 0 && packet.user_last[31:16] == 0,
              $sformatf("disp: expected an error record for seq %0d, got %0d beats, tuser 0x%08h, tkeep 0x%08h",
                        request.seq, packet.beats, packet.user_last, packet.beat_keep[0]));
        return;
      end
      check(!is_error, $sformatf("disp: error record for seq %0d, which was in the table", request.seq));
      if (is_error) return;
      if (!seq_row.exists(int'(request.seq))) begin
        miss($sformatf("disp: span for seq %0d, whose trigger row is not known", request.seq));
        return;
      end
      trigger_row = seq_row[int'(request.seq)];
      first = trigger_row + request.offset;
      start_cut = first < 0;
      if (start_cut) first = 0;
      cut = packet.user_last[9];
      complete = cut ? packet.beats - 1 : packet.beats;
      check(complete <= request.columns,
            $sformatf("disp: %0d columns for a span of %0d", complete, request.columns));
      check(cut == (complete < request.columns),
            $sformatf("disp: span of %0d columns ended after %0d with CUT %0d", request.columns, complete, cut));
      for (int c = 0; c < packet.beats; c++) begin
        bit [31:0] user = packet.beat_user[c];
        bit last = c == packet.beats - 1;
        check(user[7:0] == request.seq && user[8] == 0 && user[15:11] == 0,
              $sformatf("disp: tuser 0x%08h on beat %0d of span seq %0d", user, c, request.seq));
        if (c < complete) begin
          check(user[10] == start_cut && user[31:16] == c && packet.beat_keep[c] == 32'hFFFF_FFFF &&
                (user[9] == 0),
                $sformatf("disp: column %0d tuser 0x%08h tkeep 0x%08h (START_CUT %0d)", c, user,
                          packet.beat_keep[c], start_cut));
          for (int lane = 0; lane < LANES; lane++) begin
            bit [31:0] expected = column_value(first + c * request.rows, request.rows, lane);
            int last_row = first + (c + 1) * request.rows - 1;
            check(row_known(last_row), $sformatf("disp: column %0d needs row %0d, never written", c, last_row));
            check(packet.beat_data[c][32 * lane +: 32] == expected,
                  $sformatf("disp: column %0d lane %0d is 0x%08h, expected 0x%08h (rows %0d to %0d)", c,
                            lane, packet.beat_data[c][32 * lane +: 32], expected, first + c * request.rows,
                            last_row));
          end
        end else begin
          int next_row = first + c * request.rows;
          bit overwritten = aw_rows_granted_by(packet.last_cycle) > next_row + config_now.ring_rows();
          bit beyond_end = packet.stop_at_end && row_sample.size() < next_row + request.rows;
          cut_spans++;
          check(last && packet.beat_keep[c] == 0 && user[9] && user[31:16] == 0,
                $sformatf("disp: CUT beat %0d tuser 0x%08h tkeep 0x%08h", c, user, packet.beat_keep[c]));
          check(overwritten || beyond_end,
                $sformatf("disp: span cut at column %0d (row %0d) while its rows were readable", c, next_row));
        end
      end
    endfunction

    // Match display records to the DISP_STARTs that asked for them
    function void check_spans(bit final_check);
      while (packet_count(DISP) > 0) begin
        amf_packet packet = pop_packet(DISP);
        if (span_requests.size() == 0) begin
          miss($sformatf("disp: record with tuser 0x%08h that no DISP_START asked for", packet.user_first));
          continue;
        end
        check_span(span_requests.pop_front(), packet);
      end
      if (final_check) begin
        foreach (span_requests[i])
          if (span_requests[i].columns > 0 || span_requests[i].kind == EXPECT_ERROR)
            miss($sformatf("disp: no record for DISP_START of seq %0d", span_requests[i].seq));
        span_requests.delete();
      end
    endfunction

    // End of the run: nothing may be left half sent
    function void final_check();
      if (epoch_active) finish_epoch(0, 0, 0, 0, 0, 0, 0);
      check_spans(1);
      for (int k = 0; k < 3; k++) begin
        check(open_packet[k] == null, $sformatf("%s stopped in the middle of a packet", stream_name(k)));
        for (int i = 0; i < packet_count(k); i++)
          miss($sformatf("%s packet with tuser 0x%08h was never checked", stream_name(k), packet_at(k, i).user_first));
      end
    endfunction

    // Resolve and check everything the streams sent in this acquisition
    function void finish_epoch(bit status_known, int rows_final, int acked_final, int overflow_final,
                               int dropped_final, int last_seq_final, int entries_final);
      amf_packet by_seq[int];
      int recorded = -1;
      int last_row = -1;
      int next_seq[2];
      bit no_drops;
      if (!epoch_active) return;
      if (status_known) begin
        check(rows_final == row_sample.size(),
              $sformatf("WRITE_ROW %0d, %0d rows reached DDR", rows_final, row_sample.size()));
        check(acked_final == row_sample.size() && acked_rows == row_sample.size(),
              $sformatf("ACK_ROW %0d, %0d rows acknowledged, %0d written", acked_final, acked_rows,
                        row_sample.size()));
        check(overflow_final >= gap_rows, $sformatf("OVERFLOW_ROWS %0d, but %0d indexes are missing in DDR",
                                                    overflow_final, gap_rows));
        check(entries_final == 0, $sformatf("%0d table entries in use after the stop", entries_final));
        // Fewer than 256 triggers are recorded in one acquisition
        if (last_seq_final[8] && seq_base_known) recorded = int'(8'(last_seq_final[7:0] - 8'(seq_base) + 8'd1));
        else if (!last_seq_final[8]) recorded = 0;
        if (recorded >= 0) begin
          check(dropped_final == candidate_rows.size() - recorded,
                $sformatf("DROPPED_TRIGGERS %0d, %0d triggers of which %0d recorded", dropped_final,
                          candidate_rows.size(), recorded));
        end
      end
      no_drops = status_known && dropped_final == 0 && seq_base_known && recorded == candidate_rows.size();

      // Sequence numbers to trigger rows
      if (no_drops) begin
        foreach (candidate_rows[c]) seq_row[int'(8'(seq_base + c))] = candidate_rows[c];
      end else begin
        for (int k = 0; k < 2; k++)
          for (int i = 0; i < packet_count(k); i++)
            if (packet_at(k, i).epoch == epoch) begin
              int useq = unwrap_seq(seq_base, packet_at(k, i).user_first[15:8]);
              if (!by_seq.exists(useq)) by_seq[useq] = packet_at(k, i);
              else if (by_seq[useq].words.size() == 0) by_seq[useq] = packet_at(k, i);
            end
        foreach (by_seq[useq]) begin
          int t = find_trigger(by_seq[useq], last_row);
          if (t >= 0) begin
            seq_row[int'(8'(useq))] = t;
            last_row = t;
          end
        end
      end

      // Windows of both segment readers
      for (int k = 0; k < 2; k++) begin
        next_seq[k] = seq_base;
        while (packet_count(k) > 0) begin
          amf_packet packet;
          int useq;
          int entry;
          if (packet_at(k, 0).epoch > epoch) break;
          packet = pop_packet(k);
          useq = unwrap_seq(seq_base, packet.user_first[15:8]);
          entry = int'(packet.user_first[4:0]);
          if (packet.epoch != epoch) continue;
          if (seq_base_known)
            check(useq == next_seq[k], $sformatf("%s sent seq %0d, expected seq %0d next",
                                                 stream_name(k), 8'(useq), 8'(next_seq[k])));
          next_seq[k] = useq + 1;
          check(entry < MAX_ENTRIES, $sformatf("%s entry index %0d", stream_name(k), entry));
          if (seq_entry.exists(useq))
            check(seq_entry[useq] == entry, $sformatf("seq %0d in entry %0d on %s, entry %0d on the other reader",
                                                      8'(useq), entry, stream_name(k), seq_entry[useq]));
          else seq_entry[useq] = entry;
          if (seq_row.exists(int'(8'(useq)))) check_window(packet, seq_row[int'(8'(useq))]);
          else if (packet.words.size() > 0)
            miss($sformatf("%s window seq %0d (pre %0d, %0d words) matches no recorded trigger",
                           stream_name(k), 8'(useq), packet.user_first[31:16], packet.words.size()));
          else check(packet.user_last[5] && packet.last_empty,
                     $sformatf("%s empty window seq %0d without CUT", stream_name(k), 8'(useq)));
        end
        if (status_known && recorded >= 0 && config_now.mask(k) != 0 && mask_history[k].value.size() > 0)
          check(next_seq[k] - seq_base == recorded,
                $sformatf("%s sent %0d windows, %0d triggers recorded", stream_name(k), next_seq[k] - seq_base,
                          recorded));
      end

      check_spans(status_known);

      if (status_known && recorded >= 0) begin
        seq_base = seq_base + recorded;
        seq_base_known = 1;
      end else if (!status_known) seq_base_known = 0;
      epoch_active = status_known ? 0 : epoch_active;
    endfunction
  endclass

endpackage
