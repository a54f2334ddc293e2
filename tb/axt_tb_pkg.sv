package axt_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // SIZES AND ADDRESSES
  localparam int BINS = 512;
  localparam int PAIRS = 4;
  localparam int MAX_COMBINATIONS = 24;
  localparam int MACRO_COUNT = 12;
  localparam int MAX_LATENCY = 16;
  localparam int ARMING_CYCLES = 32;

  // The core takes a ring request at the third clk rise after the ring_clk
  // rise that issues it: two synchronizer flops, then the accepting edge
  localparam int REQUEST_TAKE_EDGES = 3;

  // Smallest gap in ring_clk cycles from the byte that issues a request to
  // byte 2 of the next frame that is never refused
  localparam int PENDING_GAP_REGISTER = 6;
  localparam int PENDING_GAP_LIMIT = 7;

  // Macro pins are judged once the core reset has been low at three clk
  // edges. Before that the pin flops and the logic on the synchronous reset
  // copy still hold their power-on state.
  localparam int MACRO_JUDGE_EDGES = 3;
  bit macro_pins_judged = 1'b0;

  localparam logic [7:0] NODE_ADDRESS = 8'h2A;
  localparam logic [7:0] COMMAND_READ = 8'h01;
  localparam logic [7:0] COMMAND_WRITE = 8'h02;

  localparam int REG_ID = 'h0000;
  localparam int REG_CONFIG = 'h0001;
  localparam int REG_COMMAND = 'h0002;
  localparam int REG_STATUS = 'h0003;
  localparam int REG_BIST_FAIL = 'h0004;
  localparam int REG_TAG_REJECTS = 'h0005;
  localparam int REG_REPEAT_REJECTS = 'h0006;
  localparam int REG_WINDOW_REJECTS = 'h0007;
  localparam int REG_ZERO_REF_COUNT = 'h0008;
  localparam int REG_WORST = 'h0010;
  localparam int REG_LAST_MISSES = 'h0020;
  localparam int REG_LIMIT = 'h0200;

  localparam logic [31:0] ID_VALUE = 32'h41585401;
  localparam logic [31:0] CONFIG_MASK = 32'h0001_1F7F;

  localparam logic [31:0] CMD_START = 32'h1;
  localparam logic [31:0] CMD_STOP = 32'h2;
  localparam logic [31:0] CMD_BIST_START = 32'h4;
  localparam logic [31:0] CMD_LIMIT_LOADED = 32'h8;

  // STATUS bits
  localparam int ST_BUSY = 0;
  localparam int ST_DONE = 1;
  localparam int ST_ARMED = 2;
  localparam int ST_BIST_BUSY = 3;
  localparam int ST_BIST_DONE = 4;
  localparam int ST_BIST_FAIL = 5;
  localparam int ST_LIMIT_LOADED = 6;
  localparam int ST_START_REFUSED = 7;
  localparam int ST_LIMIT_REFUSED = 8;
  localparam int ST_CFG_REFUSED = 9;
  localparam int ST_BIST_REFUSED = 10;

  // ERRORS
  int error_count = 0;
  int error_limit = 30;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %t: %s", $realtime, message);
  endfunction

  function automatic bit contains(string text, string part);
    if (part.len() == 0 || part.len() > text.len())
      return 1'b0;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // MACRO ACTIVITY
  // Every SRAM model registers itself here at time zero and counts its own
  // accesses, so the bench can see which macros worked inside a window.
  int macro_registered = 0;
  string macro_name[MACRO_COUNT + 4];
  longint macro_reads[MACRO_COUNT + 4];
  longint macro_writes[MACRO_COUNT + 4];

  function automatic int register_macro(string name);
    int index;
    index = macro_registered;
    macro_registered++;
    macro_name[index] = name;
    macro_reads[index] = 0;
    macro_writes[index] = 0;
    return index;
  endfunction

  function automatic bit macro_stuck(string name);
    string part;
    if (!$value$plusargs("stuck=%s", part))
      return 1'b0;
    return contains(name, part);
  endfunction

  // BEATS
  typedef struct packed {
    logic [11:0] ref_re;
    logic [11:0] ref_im;
    logic [47:0] dist_re;
    logic [47:0] dist_im;
    logic [7:0]  ref_frame;
    logic [8:0]  ref_bin;
    logic [7:0]  dist_frame;
    logic [8:0]  dist_bin;
  } beat_t;

  function automatic int sample(logic [47:0] word, int pair);
    logic signed [11:0] value;
    value = word[12 * pair +: 12];
    return int'(value);
  endfunction

  // Margin in 1/64 dB of a power sum against a limit, in real numbers, saturated
  function automatic real exact_margin(real power_sum, int limit);
    real margin;
    if (power_sum == 0.0)
      return 32767.0;
    margin = real'(limit) - 640.0 * $log10(power_sum);
    if (margin > 32767.0)
      margin = 32767.0;
    if (margin < -32768.0)
      margin = -32768.0;
    return margin;
  endfunction

  function automatic int limit_of(logic [31:0] word, bit limit_type);
    logic signed [15:0] value;
    value = limit_type ? word[31:16] : word[15:0];
    return int'(value);
  endfunction

  class expected_result;
    longint taken_edge;
    int bin;
    int combination;
    bit final_combination;
    real power_sum[PAIRS];
    logic [31:0] power_word[PAIRS];    // the design's power-sum word
  endclass

  typedef enum int {IDLE, ARMED, MEASURING} run_state_t;

  // REFERENCE MODEL
  class analyzer_model;

    // configuration and flags
    logic [31:0] config_word;
    bit limit_loaded;
    bit done;
    bit start_refused;
    bit limit_refused;
    bit cfg_refused;
    bit bist_refused;
    bit bist_busy;
    bit bist_done;
    logic [11:0] bist_flags;
    run_state_t state;
    longint armed_edge;                // first edge whose beat can begin the measurement
    longint end_edge;                  // edge of the beat that ended the latest measurement
    logic [7:0] begin_tag;             // tag of the beat that began the latest measurement
    int status_combination;            // combination of the latest accepted beat

    // aligner
    bit tracked_loaded;
    logic [7:0] tracked_tag;
    logic [7:0] current_tag;
    int frame_number;
    int combination;
    int history_count;
    int history_bin[2];
    int measurement_id;
    int frames;
    int combinations;
    bit limit_type;

    // per-bin flags, each holding the key of the combination or measurement that set it
    int accumulator_key[BINS];
    int last_frame_key[BINS];
    int power_sum_key[BINS];

    // exact sums
    longint cross_re[PAIRS][BINS];
    longint cross_im[PAIRS][BINS];
    longint reference_power[BINS];
    real power_sum[PAIRS][BINS];
    logic [31:0] power_word[PAIRS][BINS];

    // counters
    int tag_rejects;
    int repeat_rejects;
    int window_rejects;
    int zero_ref_count;
    int last_accepted[MAX_COMBINATIONS];

    // worst margins over the final combination, from the results seen
    bit worst_valid[PAIRS];
    int worst_margin[PAIRS];
    int worst_bin[PAIRS];

    // limit table with the value a write replaced, while the write is in flight
    logic [31:0] limit_word[BINS];
    logic [31:0] limit_old[BINS];
    longint limit_old_until[BINS];

    expected_result pending[$];
    real worst_error;                  // largest margin error seen, in LSB
    int accepted_beats;
    int ignored_beats;
    int results_expected;

    function new();
      for (int b = 0; b < BINS; b++) begin
        limit_word[b] = '0;
        limit_old[b] = '0;
        limit_old_until[b] = 0;
      end
      measurement_id = 0;
      worst_error = 0.0;
      accepted_beats = 0;
      ignored_beats = 0;
      results_expected = 0;
      core_reset();
    endfunction

    function void clear_measurement_status();
      tag_rejects = 0;
      repeat_rejects = 0;
      window_rejects = 0;
      zero_ref_count = 0;
      for (int c = 0; c < MAX_COMBINATIONS; c++)
        last_accepted[c] = 0;
      for (int p = 0; p < PAIRS; p++) begin
        worst_valid[p] = 1'b0;
        worst_margin[p] = 0;
        worst_bin[p] = 0;
      end
      done = 1'b0;
      start_refused = 1'b0;
    endfunction

    // The limit table is kept; everything else returns to reset
    function void core_reset();
      config_word = '0;
      limit_loaded = 1'b0;
      limit_refused = 1'b0;
      cfg_refused = 1'b0;
      bist_refused = 1'b0;
      bist_busy = 1'b0;
      bist_done = 1'b0;
      bist_flags = '0;
      state = IDLE;
      armed_edge = 0;
      end_edge = -1;
      begin_tag = '0;
      status_combination = 0;
      tracked_loaded = 1'b0;
      tracked_tag = '0;
      current_tag = '0;
      frame_number = 0;
      combination = 0;
      history_count = 0;
      history_bin[0] = -1;
      history_bin[1] = -1;
      frames = 1;
      combinations = 1;
      limit_type = 1'b0;
      measurement_id++;
      for (int b = 0; b < BINS; b++) begin
        accumulator_key[b] = -1;
        last_frame_key[b] = -1;
        power_sum_key[b] = -1;
      end
      clear_measurement_status();
      results_expected -= pending.size();
      pending.delete();
    endfunction

    function bit busy();
      return state != IDLE;
    endfunction

    function int combination_key(int comb);
      return measurement_id * 64 + comb;
    endfunction

    // COMMANDS AND REGISTER WRITES
    function bit refuses_write(int address);
      if (address == REG_CONFIG)
        return busy();
      if (address >= REG_LIMIT && address < REG_LIMIT + BINS)
        return bist_busy;
      return 1'b0;
    endfunction

    function void refuse_write(int address);
      if (address == REG_CONFIG)
        cfg_refused = 1'b1;
      else
        limit_refused = 1'b1;
    endfunction

    function bit refuses_read(int address);
      return address >= REG_LIMIT && address < REG_LIMIT + BINS && bist_busy;
    endfunction

    function void refuse_read(int address);
      limit_refused = 1'b1;
    endfunction

    function void write_register(int address, logic [31:0] data);
      if (address == REG_CONFIG)
        config_word = data & CONFIG_MASK;
      if (address == REG_COMMAND)
        command(data);
    endfunction

    // Every bit is judged against the state before the write. START arms
    // from the edge at which the core took it, where the bench knows that
    // edge, and at once otherwise.
    function void command(logic [31:0] data, longint taken_edge = -1);
      bit was_busy;
      bit start_ok;
      bit bist_ok;

      was_busy = busy();
      start_ok = data[0] && limit_loaded && !bist_busy && !was_busy && config_word[12:8] <= 23;
      bist_ok = data[2] && !was_busy && !start_ok;

      if (data[3:0] == 4'b0) begin
        limit_refused = 1'b0;
        cfg_refused = 1'b0;
        bist_refused = 1'b0;
      end

      // A STOP taken at the edge where the last beat ends the measurement
      // still lets that beat through, but done stays clear
      if (data[1] && was_busy)
        stop();
      else if (data[1] && done && taken_edge >= 0 && taken_edge == end_edge)
        done = 1'b0;

      if (data[3] && bist_busy)
        limit_refused = 1'b1;
      else if (data[3] && !bist_ok)
        limit_loaded = 1'b1;

      if (start_ok)
        start(taken_edge);
      else if (data[0])
        start_refused = 1'b1;

      // A BIST_START while BIST runs neither restarts it nor touches its flags
      if (bist_ok) begin
        limit_loaded = 1'b0;
        if (!bist_busy) begin
          bist_busy = 1'b1;
          bist_done = 1'b0;
          bist_flags = '0;
        end
      end else if (data[2]) begin
        bist_refused = 1'b1;
      end
    endfunction

    function void start(longint taken_edge = -1);
      clear_measurement_status();
      frames = int'(config_word[6:0]) + 1;
      combinations = int'(config_word[12:8]) + 1;
      limit_type = config_word[16];
      status_combination = 0;
      state = ARMED;
      armed_edge = (taken_edge < 0) ? 0 : taken_edge + ARMING_CYCLES + 1;
    endfunction

    // After the end the current frame tag is the tracked tag
    function void stop();
      if (state == MEASURING)
        tracked_tag = current_tag;
      state = IDLE;
    endfunction

    function void bist_finished(logic [11:0] flags);
      bist_busy = 1'b0;
      bist_done = 1'b1;
      bist_flags = flags;
    endfunction

    // Limit writes keep the replaced word until the status byte is seen
    function void limit_write_sent(int bin, logic [31:0] data);
      limit_old[bin] = limit_word[bin];
      limit_old_until[bin] = 64'h7fff_ffff_ffff_ffff;
      limit_word[bin] = data;
    endfunction

    function void limit_write_ended(int bin, bit landed, longint at_edge);
      if (!landed)
        limit_word[bin] = limit_old[bin];
      limit_old_until[bin] = at_edge;
    endfunction

    // REGISTER READS
    function logic [31:0] status_word();
      logic [31:0] word;
      word = '0;
      word[ST_BUSY] = busy();
      word[ST_DONE] = done;
      word[ST_ARMED] = (state == ARMED);
      word[ST_BIST_BUSY] = bist_busy;
      word[ST_BIST_DONE] = bist_done;
      word[ST_BIST_FAIL] = |bist_flags;
      word[ST_LIMIT_LOADED] = limit_loaded;
      word[ST_START_REFUSED] = start_refused;
      word[ST_LIMIT_REFUSED] = limit_refused;
      word[ST_CFG_REFUSED] = cfg_refused;
      word[ST_BIST_REFUSED] = bist_refused;
      word[20:16] = 5'(status_combination);
      return word;
    endfunction

    function logic [31:0] status_mask();
      return 32'h001F_07FF;
    endfunction

    function logic [31:0] read_register(int address);
      if (address == REG_ID)
        return ID_VALUE;
      if (address == REG_CONFIG)
        return config_word;
      if (address == REG_STATUS)
        return status_word();
      if (address == REG_BIST_FAIL)
        return {20'b0, bist_flags};
      if (address == REG_TAG_REJECTS)
        return saturate(tag_rejects);
      if (address == REG_REPEAT_REJECTS)
        return saturate(repeat_rejects);
      if (address == REG_WINDOW_REJECTS)
        return saturate(window_rejects);
      if (address == REG_ZERO_REF_COUNT)
        return saturate(zero_ref_count);
      if (address >= REG_WORST && address < REG_WORST + PAIRS)
        return worst_word(address - REG_WORST);
      if (address >= REG_LAST_MISSES && address < REG_LAST_MISSES + MAX_COMBINATIONS)
        return 32'(BINS - last_accepted[address - REG_LAST_MISSES]);
      if (address >= REG_LIMIT && address < REG_LIMIT + BINS)
        return limit_word[address - REG_LIMIT];
      return '0;
    endfunction

    function logic [31:0] saturate(int count);
      return (count > 65535) ? 32'd65535 : 32'(count);
    endfunction

    function logic [31:0] worst_word(int pair);
      if (!worst_valid[pair])
        return '0;
      return {1'b1, 6'b0, 9'(worst_bin[pair]), 16'(worst_margin[pair])};
    endfunction

    // The worst margin follows the margins at the east edge
    function void observe_result(int bin, bit final_combination, logic [63:0] margins);
      int margin;
      if (!final_combination)
        return;
      for (int p = 0; p < PAIRS; p++) begin
        margin = int'($signed(margins[16 * p +: 16]));
        if (!worst_valid[p] || margin < worst_margin[p]) begin
          worst_valid[p] = 1'b1;
          worst_margin[p] = margin;
          worst_bin[p] = bin;
        end
      end
    endfunction

    // ALIGNER
    function void take_beat(beat_t beat, longint at_edge);
      bit consistent;
      int bin;
      int distance;
      int next_frame;
      int next_combination;
      bit last_frame;

      consistent = (beat.ref_frame == beat.dist_frame) && (beat.ref_bin == beat.dist_bin);
      bin = int'(beat.ref_bin);

      // rule 1, tag mismatch
      if (!consistent) begin
        if (state == MEASURING)
          tag_rejects++;
        else
          ignored_beats++;
        return;
      end

      // rule 2, no measurement; an armed measurement begins here
      if (state != MEASURING) begin
        distance = int'(8'(beat.ref_frame - tracked_tag));
        if (state == ARMED && at_edge >= armed_edge && tracked_loaded && distance >= 1
            && distance <= 127) begin
          state = MEASURING;
          begin_tag = beat.ref_frame;
          measurement_id++;
          current_tag = beat.ref_frame;
          frame_number = 0;
          combination = -1;
          history_count = 0;
          history_bin[0] = -1;
          history_bin[1] = -1;
        end else begin
          tracked_tag = beat.ref_frame;
          tracked_loaded = 1'b1;
          ignored_beats++;
          return;
        end
      end

      // rule 3, repeated bin
      if (bin == history_bin[0] || bin == history_bin[1]) begin
        repeat_rejects++;
        return;
      end

      // rule 4, frame window
      distance = int'(8'(beat.ref_frame - current_tag));
      if (distance > 127) begin
        window_rejects++;
        return;
      end
      next_frame = frame_number + distance;
      if (distance > 0 && next_frame >= frames * combinations) begin
        stop();
        done = 1'b1;
        end_edge = at_edge;
        ignored_beats++;
        return;
      end
      next_combination = next_frame / frames;
      last_frame = (next_frame % frames) == frames - 1;

      // rule 5, last-frame duplicate
      if (last_frame && last_frame_key[bin] == combination_key(next_combination)) begin
        repeat_rejects++;
        return;
      end

      // accepted
      accepted_beats++;
      current_tag = beat.ref_frame;
      frame_number = next_frame;
      combination = next_combination;
      status_combination = next_combination;
      history_bin[1] = history_bin[0];
      history_bin[0] = bin;
      accumulate(beat, bin, at_edge, last_frame);

      if (last_frame && bin == BINS - 1 && combination == combinations - 1) begin
        stop();
        done = 1'b1;
        end_edge = at_edge;
      end
    endfunction

    function void accumulate(beat_t beat, int bin, longint at_edge, bit last_frame);
      int key;
      int rr;
      int ri;
      longint product_re;
      longint product_im;
      real coupled;
      logic [31:0] coupled_word;
      expected_result result;

      key = combination_key(combination);
      rr = sample({36'b0, beat.ref_re}, 0);
      ri = sample({36'b0, beat.ref_im}, 0);
      if (accumulator_key[bin] != key) begin
        accumulator_key[bin] = key;
        reference_power[bin] = 0;
        for (int p = 0; p < PAIRS; p++) begin
          cross_re[p][bin] = 0;
          cross_im[p][bin] = 0;
        end
      end
      reference_power[bin] += longint'(rr * rr + ri * ri);
      for (int p = 0; p < PAIRS; p++) begin
        product_re = longint'(sample(beat.dist_re, p) * rr + sample(beat.dist_im, p) * ri);
        product_im = longint'(sample(beat.dist_im, p) * rr - sample(beat.dist_re, p) * ri);
        cross_re[p][bin] += product_re;
        cross_im[p][bin] += product_im;
      end

      if (!last_frame)
        return;

      last_frame_key[bin] = key;
      last_accepted[combination]++;
      if (reference_power[bin] == 0)
        zero_ref_count++;

      result = new();
      result.taken_edge = at_edge;
      result.bin = bin;
      result.combination = combination;
      result.final_combination = (combination == combinations - 1);
      for (int p = 0; p < PAIRS; p++) begin
        if (reference_power[bin] == 0)
          coupled = 0.0;
        else
          coupled = (real'(cross_re[p][bin]) * real'(cross_re[p][bin])
                     + real'(cross_im[p][bin]) * real'(cross_im[p][bin]))
                    / (real'(reference_power[bin]) * real'(reference_power[bin]));
        coupled_word = axt_margin_pkg::coupled_power(cross_re[p][bin], cross_im[p][bin],
                                                     reference_power[bin]);
        if (power_sum_key[bin] != measurement_id) begin
          power_sum[p][bin] = coupled;
          power_word[p][bin] = coupled_word;
        end else begin
          power_sum[p][bin] += coupled;
          power_word[p][bin] = axt_margin_pkg::power_sum_add(power_word[p][bin], coupled_word);
        end
        result.power_sum[p] = power_sum[p][bin];
        result.power_word[p] = power_word[p][bin];
      end
      power_sum_key[bin] = measurement_id;
      results_expected++;
      pending.push_back(result);
    endfunction

    // RESULT CHECK
    // Returns the number of mismatching pairs; a limit written while the
    // result was in flight may give either word. Every margin must equal the
    // bit-exact model, and the real-number margin stays as the accuracy bound.
    function int check_result(expected_result result, logic [63:0] margins, logic [3:0] passes,
                              output string report);
      int errors;
      int observed;
      real expected;
      real expected_old;
      logic [15:0] exact;
      logic [15:0] exact_old;
      bit old_allowed;
      logic [31:0] word;
      logic [31:0] old_word;

      errors = 0;
      report = "";
      word = limit_word[result.bin];
      old_word = limit_old[result.bin];
      old_allowed = result.taken_edge < limit_old_until[result.bin];
      for (int p = 0; p < PAIRS; p++) begin
        observed = int'($signed(margins[16 * p +: 16]));
        expected = exact_margin(result.power_sum[p], limit_of(word, limit_type));
        expected_old = exact_margin(result.power_sum[p], limit_of(old_word, limit_type));
        exact = axt_margin_pkg::margin_bits(result.power_word[p], word, limit_type);
        exact_old = axt_margin_pkg::margin_bits(result.power_word[p], old_word, limit_type);
        if (margins[16 * p +: 16] !== exact && !(old_allowed && margins[16 * p +: 16] === exact_old)) begin
          errors++;
          report = {report, $sformatf(" pair %0d margin %0d, bit-exact model %0d (power-sum word %h);",
                                      p, observed, $signed(exact), result.power_word[p])};
        end
        if (passes[p] != (observed >= 0)) begin
          errors++;
          report = {report, $sformatf(" pair %0d pass %0b with margin %0d;", p, passes[p], observed)};
        end
        if (result.power_sum[p] == 0.0) begin
          if (observed != 32767) begin
            errors++;
            report = {report, $sformatf(" pair %0d margin %0d for a zero power sum;", p, observed)};
          end
        end else begin
          note_error(observed, expected, old_allowed ? expected_old : expected);
          if (!(close_to(observed, expected) || (old_allowed && close_to(observed, expected_old)))) begin
            errors++;
            report = {report, $sformatf(" pair %0d margin %0d expected %.2f (power sum %g);",
                                        p, observed, expected, result.power_sum[p])};
          end
        end
      end
      return errors;
    endfunction

    function void note_error(int observed, real expected, real alternative);
      real error;
      real other;
      error = (real'(observed) > expected) ? real'(observed) - expected : expected - real'(observed);
      other = (real'(observed) > alternative) ? real'(observed) - alternative : alternative - real'(observed);
      if (other < error)
        error = other;
      if (error > worst_error)
        worst_error = error;
    endfunction

    function bit close_to(int observed, real expected);
      real difference;
      difference = real'(observed) - expected;
      return difference <= 3.0 && difference >= -3.0;
    endfunction

  endclass

endpackage
