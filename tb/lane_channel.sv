`timescale 1ns/1ps

// Sampled channel of one lane. The PHY uses a code three edges after the
// edge that registered it: a code registered at edge t samples the word
// that the tile captures at edge t+3. Records are kept by capture edge.
module lane_channel (
  input  logic         clk,
  input  logic [6:0]   phase,
  input  logic [6:0]   mon_phase,
  output logic [143:0] data,
  output logic [143:0] mon
);

  localparam int RECORDS = 8192;
  localparam int SYMBOLS = 8192;
  localparam int TABLE = 7 * 128;

  // pulse kinds
  localparam int PULSE_SKEW = 0;
  localparam int PULSE_EYE = 1;
  localparam int PULSE_IDEAL = 2;
  localparam int PULSE_DIRECT = 3;
  localparam int PULSE_STUDY = 4;

  int pulse_kind = PULSE_IDEAL;
  real ppm = 0.0;
  real noise_sigma = 0.0;
  real phase_origin = 0.0;
  int unsigned random_state = 32'h1234_5678;
  bit phase_free = 1'b1;
  int step_errors = 0;

  // tables
  real pulse [0:TABLE-1];
  real skew_pulse [0:TABLE-1];
  real eye_pulse [0:TABLE-1];
  real ideal_pulse [0:TABLE-1];
  real study_pulse [0:TABLE-1];
  real lock_point = 0.0;
  real study_lock_point = 0.0;

  // transmitted symbols, +1 or -1, by absolute index
  bit symbol_bits [0:SYMBOLS-1];
  longint symbols_made = 0;
  bit [30:0] prbs_state = 31'h7fff_ffff;

  // direct words, taken one per edge when queued
  logic [143:0] direct_data_queue [$];
  logic [143:0] direct_mon_queue [$];
  bit direct_mark_queue [$];
  logic [143:0] direct_idle_data = '0;
  logic [143:0] direct_idle_mon = '0;
  bit direct_random = 1'b0;
  longint marked_edge = -1;

  // records by capture edge
  logic [143:0] record_data [0:RECORDS-1];
  logic [143:0] record_mon [0:RECORDS-1];
  logic [23:0] record_sent [0:RECORDS-1];
  real record_phase [0:RECORDS-1];
  real record_mon_phase [0:RECORDS-1];
  int record_shift [0:RECORDS-1];

  logic [143:0] next_data = '0;
  logic [143:0] next_mon = '0;

  // phase tracking
  longint edge_count = 0;
  logic [6:0] code_seen = '0;
  logic [6:0] mon_seen = '0;
  logic [6:0] code_used = '0;
  logic [6:0] mon_used = '0;
  longint code_unwrapped = 0;
  longint code_unwrapped_used = 0;
  real drift = 0.0;

  function automatic int wrap7(int value);
    int folded;
    folded = ((value % 128) + 128) % 128;
    if (folded >= 64)
      folded = folded - 128;
    return folded;
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic real uniform();
    return real'(next_random() >> 8) / 16777216.0;
  endfunction

  function automatic real gaussian();
    real total;
    total = 0.0;
    for (int k = 0; k < 4; k++)
      total += uniform() - 0.5;
    return total * 1.7320508;
  endfunction

  function automatic int quantize(real value);
    int level;
    level = int'($floor(value + 0.5));
    if (level > 31)
      level = 31;
    if (level < -32)
      level = -32;
    return level;
  endfunction

  function automatic int floor_div(int value, int divisor);
    int quotient;
    quotient = value / divisor;
    if (value % divisor != 0 && value < 0)
      quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic real skew_shape(real t);
    real main;
    real echo;
    if (t < 0.0)
      main = 18.0 * $exp(-t * t / (2.0 * 0.45 * 0.45));
    else
      main = 18.0 * $exp(-t * t / (2.0 * 0.8 * 0.8));
    echo = 3.5 * $exp(-(t - 2.0) * (t - 2.0) / (2.0 * 0.55 * 0.55));
    return main + echo;
  endfunction

  // piecewise linear through main cursor 16, h1 10 and h2 5
  function automatic real eye_shape(real t);
    real corners [0:4];
    int left;
    real fraction;
    corners = '{0.0, 16.0, 10.0, 5.0, 0.0};
    if (t <= -1.0 || t >= 3.0)
      return 0.0;
    left = int'($floor(t));
    fraction = t - real'(left);
    return corners[left + 1] + fraction * (corners[left + 2 > 4 ? 4 : left + 2] - corners[left + 1]);
  endfunction

  // raised cosine, roll-off 1; the quotient is 0/0 at t = 0 and t = +/-1/2
  function automatic real raised_cosine(real t);
    real angle;
    angle = 3.14159265358979 * t;
    if (t * t < 1.0e-18)
      return 1.0;
    if (t * t > 0.25 - 1.0e-9 && t * t < 0.25 + 1.0e-9)
      return 0.5;
    return $sin(angle) / angle * $cos(angle) / (1.0 - 4.0 * t * t);
  endfunction

  // cursors 3, 16, 8 and 4 at -1 to 2, raised-cosine interpolated
  function automatic real study_shape(real t);
    return 3.0 * raised_cosine(t + 1.0) + 16.0 * raised_cosine(t) + 8.0 * raised_cosine(t - 1.0)
           + 4.0 * raised_cosine(t - 2.0);
  endfunction

  // table index of cursor j (-2 to 4) at fractional phase index (0 to 127)
  function automatic int table_index(int cursor, int fraction);
    return (cursor + 2) * 128 + fraction;
  endfunction

  function automatic void make_tables();
    real t;
    for (int index = 0; index < TABLE; index++) begin
      t = real'(index - 256) / 128.0;
      skew_pulse[index] = skew_shape(t);
      eye_pulse[index] = eye_shape(t);
      ideal_pulse[index] = (index >= 256 && index < 384) ? 16.0 : 0.0;
      study_pulse[index] = study_shape(t);
    end
  endfunction

  function automatic real table_value(int kind, int index);
    case (kind)
      PULSE_SKEW: return skew_pulse[index];
      PULSE_EYE: return eye_pulse[index];
      PULSE_STUDY: return study_pulse[index];
      default: return ideal_pulse[index];
    endcase
  endfunction

  // phase index (in codes, 0 to 128) where the first pre-cursor and post-cursor are equal
  function automatic real find_lock_point(int kind);
    real previous;
    real current;
    previous = table_value(kind, table_index(1, 0)) - table_value(kind, table_index(-1, 0));
    for (int fraction = 1; fraction < 128; fraction++) begin
      current = table_value(kind, table_index(1, fraction)) - table_value(kind, table_index(-1, fraction));
      if (previous > 0.0 && current <= 0.0)
        return real'(fraction - 1) + previous / (previous - current);
      previous = current;
    end
    return -1.0;
  endfunction

  function automatic void select_pulse(int kind);
    pulse_kind = kind;
    for (int index = 0; index < TABLE; index++)
      pulse[index] = table_value(kind, index);
  endfunction

  function automatic void clear_direct();
    direct_data_queue.delete();
    direct_mon_queue.delete();
    direct_mark_queue.delete();
  endfunction

  function automatic void push_direct(logic [143:0] word_data, logic [143:0] word_mon, bit mark);
    direct_data_queue.push_back(word_data);
    direct_mon_queue.push_back(word_mon);
    direct_mark_queue.push_back(mark);
  endfunction

  // PRBS31 (x^31 + x^28 + 1)
  function automatic bit symbol(longint index);
    bit fresh;
    while (symbols_made <= index) begin
      fresh = prbs_state[30] ^ prbs_state[27];
      prbs_state = {prbs_state[29:0], fresh};
      symbol_bits[int'(symbols_made % SYMBOLS)] = fresh;
      symbols_made++;
    end
    if (index < 0 || index <= symbols_made - SYMBOLS) begin
      $display("BENCH FAIL: channel symbol %0d is no longer kept", index);
      return 1'b0;
    end
    return symbol_bits[int'(index % SYMBOLS)];
  endfunction

  function automatic real level_of(longint index);
    return symbol(index) ? 1.0 : -1.0;
  endfunction

  function automatic logic [143:0] sample_word(longint first_slot, real position, bit add_noise,
                                               output logic [23:0] sent, output int shift);
    logic [143:0] word;
    int whole;
    int fraction;
    int main_cursor;
    real cursors [-2:4];
    real value;
    real largest;
    longint slot;
    whole = int'($floor(position + 0.5));
    shift = floor_div(whole, 128);
    fraction = whole - 128 * shift;
    main_cursor = 0;
    largest = -1.0;
    for (int cursor = -2; cursor <= 4; cursor++) begin
      cursors[cursor] = pulse[table_index(cursor, fraction)];
      if (cursors[cursor] > largest) begin
        largest = cursors[cursor];
        main_cursor = cursor;
      end
    end
    for (int i = 0; i < 24; i++) begin
      slot = first_slot + i + shift;
      value = 0.0;
      for (int cursor = -2; cursor <= 4; cursor++)
        if (cursors[cursor] != 0.0)
          value += cursors[cursor] * level_of(slot - cursor);
      if (add_noise && noise_sigma > 0.0)
        value += noise_sigma * gaussian();
      word[6*i +: 6] = 6'(quantize(value));
      sent[i] = symbol(slot - main_cursor);
    end
    return word;
  endfunction

  initial begin
    make_tables();
    lock_point = find_lock_point(PULSE_SKEW);
    study_lock_point = find_lock_point(PULSE_STUDY);
    select_pulse(PULSE_IDEAL);
    data = '0;
    mon = '0;
  end

  always @(posedge clk) begin
    longint capture;
    int code_step;
    int mon_relative;
    real data_position;
    real mon_position;
    logic [143:0] word_data;
    logic [143:0] word_mon;
    logic [23:0] sent;
    logic [23:0] ignored;
    int shift;
    int mon_shift;
    bit mark;

    edge_count++;
    capture = edge_count + 1;

    // codes registered at the previous edge
    code_used = code_seen;
    mon_used = mon_seen;
    code_unwrapped_used = code_unwrapped;
    code_step = wrap7(int'(phase) - int'(code_seen));
    if ((code_step > 1 || code_step < -1) && !phase_free) begin
      step_errors++;
      if (step_errors <= 5)
        $display("BENCH FAIL: phy_phase stepped by %0d at lane edge %0d", code_step, edge_count - 1);
    end
    code_unwrapped += code_step;
    code_seen = phase;
    mon_seen = mon_phase;
    drift += ppm * 1.0e-6 * 24.0 * 128.0;

    data_position = real'(code_unwrapped_used) + drift + phase_origin;
    mon_relative = wrap7(int'(mon_used) - int'(code_used));
    mon_position = data_position + real'(mon_relative);

    if (pulse_kind == PULSE_DIRECT) begin
      mark = 1'b0;
      if (direct_data_queue.size() > 0) begin
        word_data = direct_data_queue.pop_front();
        word_mon = direct_mon_queue.pop_front();
        mark = direct_mark_queue.pop_front();
      end else if (direct_random) begin
        for (int i = 0; i < 144; i += 16) begin
          word_data[i +: 16] = 16'(next_random());
          word_mon[i +: 16] = 16'(next_random());
        end
      end else begin
        word_data = direct_idle_data;
        word_mon = direct_idle_mon;
      end
      if (mark)
        marked_edge = capture;
      sent = '0;
      shift = 0;
    end else begin
      word_data = sample_word(capture * 24, data_position, 1'b1, sent, shift);
      word_mon = sample_word(capture * 24, mon_position, 1'b1, ignored, mon_shift);
    end

    record_data[int'(capture % RECORDS)] = word_data;
    record_mon[int'(capture % RECORDS)] = word_mon;
    record_sent[int'(capture % RECORDS)] = sent;
    record_phase[int'(capture % RECORDS)] = data_position;
    record_mon_phase[int'(capture % RECORDS)] = mon_position;
    record_shift[int'(capture % RECORDS)] = shift;
    next_data = word_data;
    next_mon = word_mon;
  end

  // the word goes out at the falling edge, away from the edge that captures it
  always @(negedge clk) begin
    data = next_data;
    mon = next_mon;
  end

endmodule
