`timescale 1ns/1ps

package wce_reference;

  typedef struct {
    int sum;
    int high;
    int low;
    bit leading_bit;
    int leading_length;
    bit trail_bit;
    int trail_length;
    int longest;
    bit parity;
  } summary_t;

  typedef struct {
    int sum;
    int peak;
    bit run_bit;
    int run_length;
    int longest;
    bit parity;
  } path_t;

  typedef struct {
    int         rds;
    bit         run_bit;
    int         run_length;
    bit         parity;
    logic [2:0] scrambler;
  } track_state_t;

  // every function here stays out of line, since inlined copies at each call made the build take many minutes
  function automatic track_state_t clean_state();
    /*verilator no_inline_task*/
    track_state_t state;
    state.rds = 0;
    state.run_bit = 1'b0;
    state.run_length = 0;
    state.parity = 1'b0;
    state.scrambler = 3'b000;
    return state;
  endfunction

  function automatic logic [63:0] base_of(input logic [63:0] data);
    /*verilator no_inline_task*/
    logic [66:0] b;
    b[2:0] = 3'b000;
    for (int k = 3; k < 67; k++) begin
      b[k] = data[k-3] ^ b[k-1] ^ b[k-3];
    end
    return b[66:3];
  endfunction

  function automatic logic [63:0] response_of(input logic [2:0] head);
    /*verilator no_inline_task*/
    logic [66:0] r;
    r[2:0] = head;
    for (int k = 3; k < 67; k++) begin
      r[k] = r[k-1] ^ r[k-3];
    end
    return r[66:3];
  endfunction

  // data whose candidate of a head has the given tail
  function automatic logic [63:0] data_of(input logic [63:0] tail, input logic [2:0] head);
    /*verilator no_inline_task*/
    logic [66:0] b;
    logic [63:0] data;
    b = {tail ^ response_of(head), 3'b000};
    for (int k = 3; k < 67; k++) begin
      data[k-3] = b[k] ^ b[k-1] ^ b[k-3];
    end
    return data;
  endfunction

  function automatic logic [66:0] candidate_of(input logic [63:0] base, input logic [2:0] head);
    /*verilator no_inline_task*/
    return {base ^ response_of(head), head};
  endfunction

  function automatic summary_t summary_of(input logic [66:0] c);
    /*verilator no_inline_task*/
    summary_t summary;
    int run;
    summary.sum = 0;
    summary.high = -1000;
    summary.low = 1000;
    summary.longest = 0;
    run = 0;
    for (int k = 0; k < 67; k++) begin
      summary.sum += c[k] ? 1 : -1;
      if (summary.sum > summary.high) summary.high = summary.sum;
      if (summary.sum < summary.low) summary.low = summary.sum;
      run = (k > 0 && c[k] == c[k-1]) ? run + 1 : 1;
      if (run > summary.longest) summary.longest = run;
    end
    summary.leading_bit = c[0];
    summary.leading_length = 1;
    while (summary.leading_length < 67 && c[summary.leading_length] == c[0]) summary.leading_length++;
    summary.trail_bit = c[66];
    summary.trail_length = run;
    summary.parity = ^c;
    return summary;
  endfunction

  function automatic path_t extend(input path_t path, input summary_t segment);
    /*verilator no_inline_task*/
    path_t longer;
    int first;
    int high;
    int low;
    high = path.sum + segment.high;
    low = path.sum + segment.low;
    if (high < 0) high = -high;
    if (low < 0) low = -low;
    longer.peak = path.peak;
    if (high > longer.peak) longer.peak = high;
    if (low > longer.peak) longer.peak = low;
    longer.sum = path.sum + segment.sum;
    first = segment.leading_length + ((path.run_bit == segment.leading_bit) ? path.run_length : 0);
    longer.longest = path.longest;
    if (first > longer.longest) longer.longest = first;
    if (segment.longest > longer.longest) longer.longest = segment.longest;
    if (segment.leading_length == 67) begin
      longer.run_bit = segment.leading_bit;
      longer.run_length = first;
    end else begin
      longer.run_bit = segment.trail_bit;
      longer.run_length = segment.trail_length;
    end
    longer.parity = path.parity ^ segment.parity;
    return longer;
  endfunction

  function automatic int score_of(input path_t path, input int w_rds, input int w_run, input int w_par);
    /*verilator no_inline_task*/
    return w_rds * path.peak + w_run * ((path.longest > 63) ? 63 : path.longest) + w_par * (path.parity ? 1 : 0);
  endfunction

  // a strict compare in index order keeps the lowest index on a tie
  function automatic logic [2:0] search(input track_state_t state, input logic [63:0] first_data, input logic [63:0] second_data,
                                        input logic [63:0] third_data, input int blocks, input int w_rds, input int w_run,
                                        input int w_par);
    /*verilator no_inline_task*/
    summary_t first [8];
    summary_t second [8];
    summary_t third [8];
    logic [63:0] first_base;
    logic [63:0] second_base;
    logic [63:0] third_base;
    path_t start;
    path_t one;
    path_t two;
    path_t three;
    int best;
    int value;
    logic [2:0] choice;
    first_base = base_of(first_data);
    second_base = base_of(second_data);
    third_base = base_of(third_data);
    for (int h = 0; h < 8; h++) begin
      first[h] = summary_of(candidate_of(first_base, 3'(h)));
      second[h] = summary_of(candidate_of(second_base, 3'(h)));
      third[h] = summary_of(candidate_of(third_base, 3'(h)));
    end
    start.sum = state.rds;
    start.peak = 0;
    start.run_bit = state.run_bit;
    start.run_length = state.run_length;
    start.longest = 0;
    start.parity = state.parity;
    best = 32'h7fff_ffff;
    choice = 3'd0;
    for (int h1 = 0; h1 < 8; h1++) begin
      one = extend(start, first[h1]);
      if (blocks == 1) begin
        value = score_of(one, w_rds, w_run, w_par);
        if (value < best) begin
          best = value;
          choice = 3'(h1);
        end
      end else begin
        for (int h2 = 0; h2 < 8; h2++) begin
          two = extend(one, second[h2]);
          if (blocks == 2) begin
            value = score_of(two, w_rds, w_run, w_par);
            if (value < best) begin
              best = value;
              choice = 3'(h1);
            end
          end else begin
            for (int h3 = 0; h3 < 8; h3++) begin
              three = extend(two, third[h3]);
              value = score_of(three, w_rds, w_run, w_par);
              if (value < best) begin
                best = value;
                choice = 3'(h1);
              end
            end
          end
        end
      end
    end
    return choice;
  endfunction

  function automatic track_state_t committed(input track_state_t state, input logic [66:0] c);
    /*verilator no_inline_task*/
    track_state_t next;
    summary_t summary;
    int rds;
    summary = summary_of(c);
    rds = state.rds + summary.sum;
    next.rds = (rds > 511) ? 511 : ((rds < -511) ? -511 : rds);
    next.run_bit = c[66];
    if (summary.leading_length == 67 && c[0] == state.run_bit) begin
      next.run_length = state.run_length + 67;
    end else begin
      next.run_length = summary.trail_length;
    end
    if (next.run_length > 63) next.run_length = 63;
    next.parity = state.parity ^ summary.parity;
    next.scrambler = {c[64], c[65], c[66]};
    return next;
  endfunction

  // scrambler[0] is s1, the last bit of the previous codeword
  function automatic logic [2:0] seed_of(input logic [2:0] scrambler, input logic [66:0] c);
    /*verilator no_inline_task*/
    logic [2:0] a;
    a[0] = c[0] ^ scrambler[0] ^ scrambler[2];
    a[1] = c[1] ^ c[0] ^ scrambler[1];
    a[2] = c[2] ^ c[1] ^ scrambler[0];
    return a;
  endfunction

  function automatic logic [66:0] encode(input logic [2:0] scrambler, input logic [2:0] seed, input logic [63:0] data);
    /*verilator no_inline_task*/
    logic [69:0] x;
    logic [66:0] d;
    d = {data, seed};
    x[0] = scrambler[2];
    x[1] = scrambler[1];
    x[2] = scrambler[0];
    for (int k = 0; k < 67; k++) begin
      x[k+3] = d[k] ^ x[k+2] ^ x[k];
    end
    return x[69:3];
  endfunction

endpackage

module wce_tb;

  import wce_reference::*;

  localparam int TRACKS = 32;
  localparam int DEPTH = 512;
  localparam int CASE_LINES = 32768;
  localparam int CASE_BYTES = 8192;
  localparam logic [5:0] NODE = 6'h15;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] W_RDS = 8'h01;
  localparam logic [7:0] W_RUN = 8'h02;
  localparam logic [7:0] W_PAR = 8'h03;
  localparam logic [7:0] LANE_CREDIT = 8'h04;
  localparam logic [7:0] CTRL = 8'h05;
  localparam logic [7:0] MBIST_CTRL = 8'h08;
  localparam logic [7:0] MBIST_STATUS = 8'h09;
  localparam logic [7:0] MBIST_FAIL0 = 8'h0a;
  localparam logic [7:0] MBIST_FAIL1 = 8'h0b;
  localparam logic [7:0] PWR_STATUS = 8'h0c;
  localparam logic [7:0] DROP_LO = 8'h10;
  localparam logic [7:0] DROP_HI = 8'h11;
  localparam logic [7:0] COMMIT_LO = 8'h12;
  localparam logic [7:0] COMMIT_HI = 8'h13;

  localparam logic [7:0] RUNNING = 8'h01;
  localparam logic [7:0] DONE = 8'h02;
  localparam logic [7:0] PASS = 8'h04;
  localparam logic [7:0] REFUSED = 8'h08;
  localparam logic [7:0] PART_ON = 8'h01;
  localparam logic [7:0] ACK = 8'h02;
  localparam logic [7:0] CFG_VALID = 8'h04;

  localparam int BEAT_OFF = 0;
  localparam int BEAT_ROUND = 1;
  localparam int BEAT_RANDOM = 2;

  localparam int CREDIT_PROMPT = 0;
  localparam int CREDIT_HOLD = 1;
  localparam int CREDIT_SLOW = 2;

  localparam int DATA_MIXED = 0;
  localparam int DATA_ZERO = 1;
  localparam int DATA_ONE = 2;
  localparam int DATA_RUNS = 3;
  localparam int DATA_HIGH = 4;
  localparam int DATA_CLEAN = 5;

  localparam real RING_PERIOD = 20.0;
  localparam int MBIST_CYCLES = 2560;
  localparam int SLOT_CYCLES = 40;

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         in_valid;
  wire          in_ready;
  logic [255:0] in_data;
  logic [19:0]  in_track;
  logic [3:0]   in_lane_valid;
  logic [3:0]   in_last;
  wire  [255:0] out_data;
  wire  [31:0]  out_valid;
  logic [31:0]  out_credit;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;
  logic         pwr_off_req;
  wire          pwr_off_ack;
  logic         scan_en;
  logic         test_mode;
  logic [47:0]  scan_in;
  wire  [47:0]  scan_out;

  songea_wce dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_track       (in_track),
    .in_lane_valid  (in_lane_valid),
    .in_last        (in_last),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_credit     (out_credit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .pwr_off_req    (pwr_off_req),
    .pwr_off_ack    (pwr_off_ack),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  string  test_name;
  real    period_ns;
  int     errors;
  bit     checks_on;
  longint cycle;

  // random numbers
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic real random_fraction();
    return real'(random_below(1000)) / 1000.0;
  endfunction

  // verdict
  string last_message;

  // an assertion that fails cycle after cycle counts once
  function automatic void fail(input string message);
    if (message == last_message) return;
    last_message = message;
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void abort(input string message);
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // block sources
  logic [63:0] source_data [TRACKS][DEPTH];
  logic        source_last [TRACKS][DEPTH];
  int          source_head [TRACKS];
  int          source_count [TRACKS];
  int          data_style;

  // data whose candidate of one head is a chain of runs of chosen lengths
  function automatic logic [63:0] run_data();
    logic [63:0] tail;
    bit value;
    int k;
    int length;
    value = random_word() % 2;
    k = 0;
    while (k < 64) begin
      length = 1 + random_below((random_below(3) == 0) ? 30 : 6);
      for (int j = 0; j < length && k < 64; j++) begin
        tail[k] = value;
        k++;
      end
      value = !value;
    end
    return data_of(tail, 3'(random_word()));
  endfunction

  // data whose candidate of one head alternates but for one run of equal bits at a chosen place
  function automatic logic [63:0] planted_data(input logic [2:0] head, input int place, input int length);
    logic [63:0] tail;
    bit value;
    value = !head[2];
    for (int j = 0; j < 64; j++) begin
      tail[j] = value;
      if (j < place || j >= place + length - 1) value = !value;
    end
    return data_of(tail, head);
  endfunction

  // data whose candidate of one head has no run longer than three, while each other candidate holds a run of
  // nine. Candidate h is candidate head XOR the response of head ^ h, so the window of nine bits that copies
  // that response, or its complement, is constant in candidate h.
  function automatic logic [63:0] clean_data(input logic [2:0] head);
    logic [63:0] tail;
    logic [63:0] response;
    bit previous;
    bit flip;
    int turn;
    previous = head[2];
    turn = random_below(7);
    for (int window = 0; window < 7; window++) begin
      response = response_of(3'(1 + (window + turn) % 7));
      flip = response[9 * window] == previous;
      for (int j = 0; j < 9; j++) begin
        tail[9 * window + j] = response[9 * window + j] ^ flip;
      end
      previous = tail[9 * window + 8];
    end
    tail[63] = !previous;
    return data_of(tail, head);
  endfunction

  function automatic logic [63:0] next_data();
    int pick;
    if (data_style == DATA_RUNS) return run_data();
    if (data_style == DATA_ZERO) return 64'd0;
    if (data_style == DATA_ONE) return {64{1'b1}};
    if (data_style == DATA_HIGH) return data_of({64{1'b1}}, 3'd0);
    if (data_style == DATA_CLEAN) return clean_data(3'(random_word()));
    pick = random_below(20);
    if (pick == 0) return 64'd0;
    if (pick == 1) return {64{1'b1}};
    if (pick == 2) return {random_word() & 32'h0100_0010, random_word() & 32'h0010_0100};
    return {random_word(), random_word()};
  endfunction

  function automatic void queue_block(input int track, input logic [63:0] data, input logic last);
    int slot;
    if (source_count[track] >= DEPTH) begin
      abort($sformatf("bench source of track %0d overflows", track));
    end
    slot = (source_head[track] + source_count[track]) % DEPTH;
    source_data[track][slot] = data;
    source_last[track][slot] = last;
    source_count[track]++;
  endfunction

  function automatic void queue_set(input int track, input int blocks, input bit with_last);
    for (int i = 0; i < blocks; i++) begin
      queue_block(track, next_data(), with_last && i == blocks - 1);
    end
  endfunction

  // every head and place of a run of four, each block a data set of its own, spread over the tracks of each
  // partition, or with spread over the partitions as well, one partition a place
  function automatic void queue_planted(input bit spread);
    int index;
    index = 0;
    /*verilator unroll_disable*/
    for (int head = 0; head < 8; head++) begin
      for (int place = 0; place <= 60; place++) begin
        for (int p = 0; p < 4; p++) begin
          if (!spread) begin
            queue_block(8 * p + index % 8, planted_data(3'(head), place, 4), 1'b1);
          end else if (p == index % 4) begin
            queue_block(8 * p + (index / 4) % 8, planted_data(3'(head), place, 4), 1'b1);
          end
        end
        index++;
      end
    end
  endfunction

  // one inner run of each length from 32 to 63 under each head, at a
  // random place, each block a data set of its own
  function automatic void queue_long_runs();
    int index;
    int place;
    index = 0;
    /*verilator unroll_disable*/
    for (int head = 0; head < 8; head++) begin
      for (int length = 32; length < 64; length++) begin
        place = random_below(64 - length);
        for (int p = 0; p < 4; p++) begin
          queue_block(8 * p + index % 8, planted_data(3'(head), place, length), 1'b1);
        end
        index++;
      end
    end
  endfunction

  function automatic void queue_all(input int blocks, input bit with_last);
    // loops over the tracks stay rolled, for the same reason as the package functions
    /*verilator unroll_disable*/
    for (int t = 0; t < TRACKS; t++) begin
      queue_set(t, blocks, with_last);
    end
  endfunction

  // committed state of each track once the blocks queued so far are committed, for blocks built on it
  track_state_t plan_state [TRACKS];

  function automatic int peak_of(input logic [66:0] c, input int rds);
    int sum;
    int peak;
    sum = rds;
    peak = 0;
    for (int k = 0; k < 67; k++) begin
      sum += c[k] ? 1 : -1;
      if (sum > peak) peak = sum;
      if (-sum > peak) peak = -sum;
    end
    return peak;
  endfunction

  // candidate of a head whose running sum from rds stays within height - 1 of zero except at one place,
  // where it reaches sign x height
  function automatic bit extreme_candidate(input int rds, input logic [2:0] head, input int place, input int sign,
                                           input int height, output logic [66:0] c);
    int sum;
    int target;
    int distance;
    bit up;
    bit down;
    sum = rds;
    target = sign * (height - 1);
    c = 67'd0;
    for (int k = 0; k < 67; k++) begin
      if (k < 3) begin
        c[k] = head[k];
      end else if (k == place) begin
        c[k] = sign > 0;
      end else begin
        up = sum + 1 < height;
        down = sum - 1 > -height;
        if (k < place) begin
          distance = target - sum - 1;
          if (distance < 0) distance = -distance;
          up &= distance <= place - 1 - k;
          distance = target - sum + 1;
          if (distance < 0) distance = -distance;
          down &= distance <= place - 1 - k;
        end
        if (!up && !down) return 1'b0;
        c[k] = (up && down) ? 1'(random_word()) : up;
      end
      sum += c[k] ? 1 : -1;
      if (k == place) begin
        if (sum != sign * height) return 1'b0;
      end else if (sum >= height || sum <= -height) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // a block for track t whose candidate of one head has the running sum's largest magnitude at one place
  // only, and which that candidate loses by one step of the sum under the running-sum weight alone, so a
  // sum counted one step short at that place would choose it. The winner's sum is kept near zero in most
  // attempts, so that every place stays within reach for the track's next block.
  function automatic bit peak_block(input int t, input logic [2:0] head, input int place, input int sign,
                                    output logic [63:0] data);
    logic [66:0] c;
    logic [63:0] base;
    int rds;
    int height;
    int peaks [8];
    int below;
    int above;
    int winner;
    int finish;
    rds = plan_state[t].rds;
    for (int attempt = 0; attempt < 200; attempt++) begin
      height = ((rds < 0) ? -rds : rds) + 1 + random_below(14);
      if (((height + rds + place + 1) & 1) != 0) height++;
      if (!extreme_candidate(rds, head, place, sign, height, c)) continue;
      data = data_of(c[66:3], head);
      base = base_of(data);
      if (candidate_of(base, head) !== c) abort("peak case: the block does not give the candidate it was built for");
      below = 1 << 30;
      above = 1 << 30;
      winner = 0;
      for (int g = 0; g < 8; g++) begin
        peaks[g] = peak_of(candidate_of(base, 3'(g)), rds);
        if (g < int'(head) && peaks[g] < below) below = peaks[g];
        if (g > int'(head) && peaks[g] < above) above = peaks[g];
        if (peaks[g] < peaks[winner]) winner = g;
      end
      if (below < height || above < height - 1 || (below != height && above != height - 1)) continue;
      finish = rds + 2 * $countones(candidate_of(base, 3'(winner))) - 67;
      if (attempt < 100 && (finish > 3 || finish < -3)) continue;
      plan_state[t] = committed(plan_state[t], candidate_of(base, 3'(winner)));
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // every place of the running sum's extreme, both signs, under each head, each block a data set of its own
  // on one of four tracks of one partition in turn. Extremes at the first places that the head bits rule out
  // or that leave no competitor one step away are skipped, and from place 10 on every one must be built.
  function automatic void queue_peaks();
    int index;
    int built;
    int t;
    bit found;
    logic [63:0] data;
    for (int track = 0; track < TRACKS; track++) begin
      if (source_count[track] > 0 || pending_count[track] > 0) abort("peak cases need every track's blocks committed");
      plan_state[track] = track_state[track];
    end
    index = 0;
    built = 0;
    /*verilator unroll_disable*/
    for (int head = 0; head < 8; head++) begin
      for (int place = 0; place < 67; place++) begin
        for (int sign = 1; sign >= -1; sign -= 2) begin
          found = 1'b0;
          for (int turn = 0; turn < 4 && !found; turn++) begin
            t = 8 * (index % 4) + (index / 4 + 3 * turn) % 8;
            if (peak_block(t, 3'(head), place, sign, data)) begin
              queue_block(t, data, 1'b1);
              found = 1'b1;
            end
          end
          if (found) begin
            built++;
          end else if (place >= 10) begin
            fail($sformatf("no peak case for head %0d, place %0d and sign %0d", head, place, sign));
          end
          index++;
        end
      end
    end
    $display("peak cases: %0d of %0d built", built, index);
  endfunction

  // reference model
  track_state_t track_state [TRACKS];
  logic [63:0]  pending_data [TRACKS][DEPTH];
  logic         pending_last [TRACKS][DEPTH];
  int           pending_head [TRACKS];
  int           pending_count [TRACKS];
  logic [63:0]  partial_word [TRACKS];
  int           partial_bits [TRACKS];
  logic [63:0]  expect_word [TRACKS][DEPTH];
  int           expect_head [TRACKS];
  int           expect_count [TRACKS];
  int           words_made [TRACKS];
  int           words_sent [TRACKS];
  int           byte_index [TRACKS];
  int           marker_word [TRACKS][DEPTH];
  int           marker_head [TRACKS];
  int           marker_count [TRACKS];
  int           accepted_track [TRACKS];
  int           made_commits [TRACKS];
  int           after_words [TRACKS][DEPTH];
  bit           after_open [TRACKS][DEPTH];
  int           model_w_rds;
  int           model_w_run;
  int           model_w_par;
  longint       accepted_total;
  longint       commits_total;
  longint       drops_total;

  // commit timing at the lanes
  bit      measuring;
  realtime window_first [TRACKS];
  realtime window_last [TRACKS];
  int      window_commits [TRACKS];
  int      longest_gap;
  int      shortest_gap;
  int      longest_slots;
  int      worst_offset;

  // vector case expectations
  bit          case_active;
  logic [7:0]  case_byte [TRACKS][CASE_BYTES];
  int          case_count [TRACKS];
  int          case_next [TRACKS];
  logic [79:0] case_blocks [CASE_LINES];
  logic [15:0] case_lanes [CASE_LINES];

  function automatic void clear_track(input int t);
    track_state[t] = clean_state();
    pending_head[t] = 0;
    pending_count[t] = 0;
    partial_word[t] = 64'd0;
    partial_bits[t] = 0;
    expect_head[t] = 0;
    expect_count[t] = 0;
    words_made[t] = 0;
    words_sent[t] = 0;
    byte_index[t] = 0;
    marker_head[t] = 0;
    marker_count[t] = 0;
    accepted_track[t] = 0;
    made_commits[t] = 0;
  endfunction

  function automatic void clear_model();
    /*verilator unroll_disable*/
    for (int t = 0; t < TRACKS; t++) begin
      clear_track(t);
    end
    accepted_total = 0;
    commits_total = 0;
    drops_total = 0;
  endfunction

  function automatic void push_word(input int t, input logic [63:0] word);
    if (expect_count[t] >= DEPTH) begin
      abort($sformatf("bench word queue of track %0d overflows", t));
    end
    expect_word[t][(expect_head[t] + expect_count[t]) % DEPTH] = word;
    expect_count[t]++;
    words_made[t]++;
  endfunction

  function automatic void append_codeword(input int t, input logic [66:0] c, input logic last);
    if (marker_count[t] >= DEPTH) begin
      abort($sformatf("bench marker queue of track %0d overflows", t));
    end
    marker_word[t][(marker_head[t] + marker_count[t]) % DEPTH] = words_made[t];
    marker_count[t]++;
    for (int k = 0; k < 67; k++) begin
      partial_word[t][partial_bits[t]] = c[k];
      partial_bits[t]++;
      if (partial_bits[t] == 64) begin
        push_word(t, partial_word[t]);
        partial_word[t] = 64'd0;
        partial_bits[t] = 0;
      end
    end
    if (last && partial_bits[t] > 0) begin
      push_word(t, partial_word[t]);
      partial_word[t] = 64'd0;
      partial_bits[t] = 0;
    end
  endfunction

  // commit block i once block i+2 or an end of data is known
  function automatic void advance_track(input int t);
    int blocks;
    int first;
    int second;
    int third;
    logic [2:0] head;
    logic [66:0] c;
    logic [2:0] seed;
    while (pending_count[t] > 0) begin
      first = pending_head[t];
      second = (first + 1) % DEPTH;
      third = (first + 2) % DEPTH;
      if (pending_last[t][first]) begin
        blocks = 1;
      end else if (pending_count[t] >= 2 && pending_last[t][second]) begin
        blocks = 2;
      end else if (pending_count[t] >= 3) begin
        blocks = 3;
      end else begin
        break;
      end
      head = search(track_state[t], pending_data[t][first], pending_data[t][second], pending_data[t][third], blocks,
                    model_w_rds, model_w_run, model_w_par);
      c = candidate_of(base_of(pending_data[t][first]), head);
      seed = seed_of(track_state[t].scrambler, c);
      if (encode(track_state[t].scrambler, seed, pending_data[t][first]) !== c) begin
        abort("bench model: candidate and scrambler disagree");
      end
      track_state[t] = committed(track_state[t], c);
      append_codeword(t, c, pending_last[t][first]);
      if (made_commits[t] < DEPTH) begin
        after_words[t][made_commits[t]] = words_made[t];
        after_open[t][made_commits[t]] = partial_bits[t] > 0;
      end
      made_commits[t]++;
      pending_head[t] = second;
      pending_count[t]--;
    end
  endfunction

  function automatic void accept_block(input int t, input logic [63:0] data, input logic last);
    if (pending_count[t] >= DEPTH) begin
      abort($sformatf("bench pending queue of track %0d overflows", t));
    end
    pending_data[t][(pending_head[t] + pending_count[t]) % DEPTH] = data;
    pending_last[t][(pending_head[t] + pending_count[t]) % DEPTH] = last;
    pending_count[t]++;
    accepted_track[t]++;
    accepted_total++;
    advance_track(t);
  endfunction

  // a commit ends a slot, and the turns of the buffer port move its first lane byte by a cycle or so,
  // so each interval is also taken to the nearest whole slot
  function automatic void note_commit(input int t);
    int gap;
    int slots;
    commits_total++;
    if (measuring) begin
      if (window_commits[t] < 0) begin
        window_first[t] = $realtime;
        window_commits[t] = 0;
      end else begin
        gap = $rtoi(($realtime - window_last[t]) / period_ns + 0.5);
        slots = SLOT_CYCLES * ((gap + SLOT_CYCLES / 2) / SLOT_CYCLES);
        if (gap > longest_gap) longest_gap = gap;
        if (gap < shortest_gap) shortest_gap = gap;
        if (slots > longest_slots) longest_slots = slots;
        if (gap - slots > worst_offset) worst_offset = gap - slots;
        if (slots - gap > worst_offset) worst_offset = slots - gap;
        window_commits[t]++;
      end
      window_last[t] = $realtime;
    end
  endfunction

  // lane byte check
  function automatic void lane_byte(input int t, input logic [7:0] value);
    logic [7:0] expected;
    if (case_active) begin
      if (case_next[t] >= case_count[t]) begin
        fail($sformatf("lane %0d sent byte %0d (%02h) beyond the vector case", t, case_next[t], value));
      end else if (case_byte[t][case_next[t]] !== value) begin
        fail($sformatf("lane %0d byte %0d is %02h, the vector case has %02h", t, case_next[t], value, case_byte[t][case_next[t]]));
      end
      case_next[t]++;
    end
    if (expect_count[t] == 0) begin
      fail($sformatf("lane %0d sent %02h with no complete word expected (word %0d)", t, value, words_sent[t]));
      return;
    end
    expected = expect_word[t][expect_head[t]][8 * byte_index[t] +: 8];
    if (value !== expected) begin
      fail($sformatf("lane %0d word %0d byte %0d is %02h, expected %02h (word %016h)", t, words_sent[t], byte_index[t], value,
                     expected, expect_word[t][expect_head[t]]));
    end
    if (byte_index[t] == 0 && marker_count[t] > 0 && marker_word[t][marker_head[t]] == words_sent[t]) begin
      marker_head[t] = (marker_head[t] + 1) % DEPTH;
      marker_count[t]--;
      note_commit(t);
    end
    byte_index[t]++;
    if (byte_index[t] == 8) begin
      byte_index[t] = 0;
      expect_head[t] = (expect_head[t] + 1) % DEPTH;
      expect_count[t]--;
      words_sent[t]++;
    end
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    wait (period_ns > 0.0);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(3.3);
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // inputs change at the falling edge, since flops behind clock gates take the rising edge a delta later
  // and would otherwise sample the new value
  logic         drive_valid;
  logic [255:0] drive_data;
  logic [19:0]  drive_track;
  logic [3:0]   drive_lane_valid;
  logic [3:0]   drive_last;
  logic [31:0]  drive_credit;
  logic [31:0]  credit_burst;

  always @(negedge clk) begin
    in_valid = drive_valid;
    in_data = drive_data;
    in_track = drive_track;
    in_lane_valid = drive_lane_valid;
    in_last = drive_last;
    out_credit = drive_credit | credit_burst;
  end

  // formatter
  int          beat_mode;
  int          gap_percent;
  int          empty_percent;
  int          round_pointer;
  bit          beat_loaded;
  logic [63:0] beat_data [4];
  logic [4:0]  beat_track [4];
  logic        beat_valid [4];
  logic        beat_last [4];

  function automatic bit take_block(input int t, input int place);
    if (source_count[t] == 0) return 1'b0;
    beat_data[place] = source_data[t][source_head[t]];
    beat_last[place] = source_last[t][source_head[t]];
    beat_track[place] = 5'(t);
    beat_valid[place] = 1'b1;
    source_head[t] = (source_head[t] + 1) % DEPTH;
    source_count[t]--;
    return 1'b1;
  endfunction

  function automatic void build_beat();
    int start;
    int t;
    bit any;
    any = 1'b0;
    for (int b = 0; b < 4; b++) begin
      beat_valid[b] = 1'b0;
      beat_track[b] = 5'(random_word());
      beat_data[b] = {random_word(), random_word()};
      beat_last[b] = random_word() % 2;
    end
    if (beat_mode == BEAT_ROUND) begin
      /*verilator unroll_disable*/
      for (int b = 0; b < 4; b++) begin
        t = (round_pointer % 8) + 8 * ((b + round_pointer) % 4);
        any |= take_block(t, b);
      end
      round_pointer++;
    end else begin
      /*verilator unroll_disable*/
      for (int b = 0; b < 4; b++) begin
        if (random_below(100) < 75) begin
          if (b > 0 && beat_valid[b-1] && random_below(100) < 25 && take_block(int'(beat_track[b-1]), b)) begin
            any = 1'b1;
          end else begin
            start = random_below(TRACKS);
            for (int i = 0; i < TRACKS && !beat_valid[b]; i++) begin
              if (take_block((start + i) % TRACKS, b)) any = 1'b1;
            end
          end
        end
      end
    end
    beat_loaded = any || (beat_mode == BEAT_RANDOM && random_below(100) < empty_percent);
  endfunction

  always @(posedge clk) begin
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      /*verilator unroll_disable*/
      for (int b = 0; b < 4; b++) begin
        if (beat_valid[b]) accept_block(int'(beat_track[b]), beat_data[b], beat_last[b]);
      end
      beat_loaded = 1'b0;
    end
    if (!beat_loaded && beat_mode != BEAT_OFF && random_below(100) >= gap_percent) begin
      build_beat();
    end
    drive_valid = beat_loaded;
    for (int b = 0; b < 4; b++) begin
      drive_data[64*b +: 64] = beat_data[b];
      drive_track[5*b +: 5] = beat_track[b];
      drive_lane_valid[b] = beat_valid[b];
      drive_last[b] = beat_last[b];
    end
  end

  // write driver
  int          credit_mode;
  int          credit_limit;
  int          slow_delay;
  int          owed [TRACKS];
  int          credit_wait [TRACKS];
  int          outstanding [TRACKS];
  logic [31:0] lane_seen;

  always @(posedge clk) begin
    logic [31:0] pulse;
    pulse = 32'd0;
    lane_seen <= out_valid;
    if (rst_n !== 1'b1) begin
      for (int t = 0; t < TRACKS; t++) begin
        owed[t] = 0;
        credit_wait[t] = 0;
        outstanding[t] <= 0;
      end
    end else begin
      /*verilator unroll_disable*/
      for (int t = 0; t < TRACKS; t++) begin
        if (out_valid[t] === 1'b1 && checks_on) begin
          lane_byte(t, out_data[8*t +: 8]);
          owed[t]++;
        end
        if (credit_mode != CREDIT_HOLD && owed[t] > 0 && !out_credit[t]) begin
          if (credit_wait[t] > 0) begin
            credit_wait[t]--;
          end else begin
            pulse[t] = 1'b1;
            owed[t]--;
            credit_wait[t] = (credit_mode == CREDIT_SLOW) ? random_below(slow_delay) : random_below(4);
          end
        end
        outstanding[t] <= outstanding[t] + ((out_valid[t] === 1'b1) ? 1 : 0) - (pulse[t] ? 1 : 0);
      end
    end
    drive_credit = pulse;
  end

  // register ring
  logic [7:0] ring_register [6];
  logic [7:0] ring_seen [$];
  logic [1:0] ring_rule;
  int         ring_age;
  int         ring_taken_cycle;
  bit         ring_live;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) ring_seen.push_back(ring_out_data);
  end

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_age <= 0;
    end else if (ring_age < 7) begin
      ring_age <= ring_age + 1;
    end
  end

  assign ring_live = ring_rst_n && ring_age >= 3;

  function automatic void ring_defaults();
    ring_register[ID] = 8'h57;
    ring_register[W_RDS] = 8'h04;
    ring_register[W_RUN] = 8'h02;
    ring_register[W_PAR] = 8'h01;
    ring_register[LANE_CREDIT] = 8'h08;
    ring_register[CTRL] = 8'h01;
  endfunction

  // one process drives the ring, so that the many register accesses share its code, and it changes the
  // bytes 1 ns after the edge, since a task woken by the edge would otherwise race the design. Rule 0 passes
  // the byte unchanged, 1 turns a request into its answer and 2 leaves the byte to the task.
  bit          ring_request;
  bit          ring_collect;
  logic [47:0] ring_request_bytes;
  int          ring_request_length;
  logic [47:0] ring_reply;
  int          ring_replies;

  initial begin
    bit answered;
    ring_request = 1'b0;
    forever begin
      wait (ring_request);
      ring_seen.delete();
      answered = ring_request_bytes[5:0] == NODE && !ring_request_bytes[7];
      for (int i = 0; i < ring_request_length; i++) begin
        @(posedge ring_clk);
        #(1.0);
        ring_in_valid = 1'b1;
        ring_in_data = ring_request_bytes[8*i +: 8];
        if (answered && i == 0) begin
          ring_rule = (ring_request_length == 3) ? 2'd1 : 2'd2;
        end else if (answered && i == 2 && ring_request_bytes[6]) begin
          ring_rule = 2'd2;
        end else begin
          ring_rule = 2'd0;
        end
      end
      @(posedge ring_clk);
      ring_taken_cycle = int'(cycle);
      #(1.0);
      ring_in_valid = 1'b0;
      ring_in_data = 8'(random_word());
      ring_rule = 2'd0;
      if (ring_collect) begin
        @(posedge ring_clk);
        @(posedge ring_clk);
        ring_replies = ring_seen.size();
        ring_reply = 48'd0;
        for (int i = 0; i < 6 && i < ring_replies; i++) begin
          ring_reply[8*i +: 8] = ring_seen[i];
        end
      end
      ring_request = 1'b0;
    end
  end

  // up to six bytes on consecutive ring cycles, byte 0 in bits 7:0
  task automatic ring_burst(input logic [47:0] bytes, input int length, output logic [47:0] reply, output int replies);
    ring_request_bytes = bytes;
    ring_request_length = length;
    ring_collect = 1'b1;
    ring_request = 1'b1;
    wait (!ring_request);
    reply = ring_reply;
    replies = ring_replies;
  endtask

  task automatic ring_send(input logic [7:0] first, input logic [7:0] second, input logic [7:0] third, input int length,
                           output logic [23:0] reply, output int replies);
    logic [47:0] bytes;
    ring_burst({24'd0, third, second, first}, length, bytes, replies);
    reply = bytes[23:0];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] value);
    logic [23:0] reply;
    int replies;
    ring_send({2'b00, NODE}, address, value, 3, reply, replies);
    if (replies != 3 || reply !== {value, address, 2'b10, NODE}) begin
      fail($sformatf("write of %02h to %02h came back as %0d bytes %06h", value, address, replies, reply));
    end
    if (address >= W_RDS && address <= CTRL) ring_register[address] = value;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] value);
    logic [23:0] reply;
    int replies;
    ring_send({2'b01, NODE}, address, 8'(random_word()), 3, reply, replies);
    if (replies != 3 || reply[15:0] !== {address, 2'b11, NODE}) begin
      fail($sformatf("read of %02h came back as %0d bytes %06h", address, replies, reply));
    end
    value = reply[23:16];
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [7:0] expected, input logic [7:0] mask, input string what);
    logic [7:0] value;
    ring_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %02h reads %02h, expected %02h (mask %02h)", what, address, value, expected, mask));
    end
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic read_count(input logic [7:0] low, output int value);
    logic [7:0] low_byte;
    logic [7:0] high_byte;
    ring_read(low, low_byte);
    ring_read(low + 8'd1, high_byte);
    value = {16'd0, high_byte, low_byte};
  endtask

  // new weights reach the model once the clk copy has surely taken them
  task automatic set_weights(input int w_rds, input int w_run, input int w_par);
    ring_write(W_RDS, 8'(w_rds));
    ring_write(W_RUN, 8'(w_run));
    ring_write(W_PAR, 8'(w_par));
    ring_wait(24);
    model_w_rds = w_rds;
    model_w_run = w_run;
    model_w_par = w_par;
  endtask

  task automatic weights_from_ring();
    model_w_rds = int'(ring_register[W_RDS][3:0]);
    model_w_run = int'(ring_register[W_RUN][3:0]);
    model_w_par = int'(ring_register[W_PAR][3:0]);
  endtask

  // ring node out of reset since the core reset
  logic ring_seen_live;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      ring_seen_live <= 1'b0;
    end else if (ring_live) begin
      ring_seen_live <= 1'b1;
    end
  end

  // power request synchronised
  logic request_meta;
  logic request_sync;
  logic request_held;
  logic power_block;
  logic power_acked;
  int   bist_start_cycle;
  bit   bist_busy;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      request_meta <= 1'b0;
      request_sync <= 1'b0;
      request_held <= 1'b0;
      power_block <= 1'b0;
      power_acked <= 1'b0;
    end else begin
      request_meta <= pwr_off_req;
      request_sync <= request_meta;
      request_held <= request_sync;
      if (request_sync && request_held) power_block <= 1'b1;
      if (power_block && pwr_off_ack) power_acked <= 1'b1;
      if (power_acked && !pwr_off_ack) begin
        power_block <= 1'b0;
        power_acked <= 1'b0;
      end
    end
  end

  // no block is offered to a partition from the cycle after the synchronised request, since blk_valid is
  // decided a cycle ahead, until the clamps open, and none while pwr_off_ack is high
  logic offer_span;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      offer_span <= 1'b0;
    end else if (request_sync) begin
      offer_span <= 1'b1;
    end else if (power_acked && !pwr_off_ack) begin
      offer_span <= 1'b0;
    end
  end

  // set in the middle of the cycle, since Verilator leaves a package variable that a combinational block
  // writes at its old value
  always @(negedge clk) begin
    wce_watch::offer_stop = checks_on && rst_n === 1'b1
                            && ((offer_span && !(power_acked && pwr_off_ack === 1'b0)) || pwr_off_ack === 1'b1);
  end

  // ring reset span. The register after the clk synchroniser of ring_rst_n clears at the first edge after the
  // fall and is released at edge 3 or 4 after the rise, and in_ready and trk_room follow it an edge later.
  // Each span is decided an edge ahead from the times of the last fall and rise, ring_hold where both must be
  // low and ring_free where the ring reset has no part in in_ready, and a change at the very time of an edge
  // counts on the lenient side of each
  realtime ring_fell_at = -2.0;
  realtime ring_rose_at = -1.0;
  realtime edge_at [5];
  bit      ring_hold;
  bit      ring_free;
  bit      ready_watch;
  int      ring_offers;

  always @(negedge ring_rst_n) ring_fell_at = $realtime;
  always @(posedge ring_rst_n) ring_rose_at = $realtime;

  always @(posedge clk) begin
    realtime released_at;
    for (int j = 4; j > 0; j--) edge_at[j] = edge_at[j-1];
    edge_at[0] = $realtime;
    released_at = (ring_rose_at > ring_fell_at) ? ring_rose_at : $realtime + 1000.0;
    ring_hold <= ring_fell_at < edge_at[1] && released_at > edge_at[3];
    ring_free <= ring_fell_at > edge_at[1] || released_at <= edge_at[4];
    if (ring_hold && in_valid === 1'b1) ring_offers++;
  end

  always @(negedge clk) begin
    wce_watch::room_stop = checks_on && ring_hold;
  end

  // where the bench keeps every other condition of in_ready, it must be high outside the ring reset's span
  always @(posedge clk) begin
    if (checks_on && ready_watch && rst_n === 1'b1 && ring_free && in_ready !== 1'b1) begin
      if (ring_fell_at > ring_rose_at) begin
        fail("in_ready fell before the second clk edge after ring_rst_n fell");
      end else begin
        fail("in_ready had not risen by edge 5 after ring_rst_n rose");
      end
    end
  end

  // slot position of the partitions, counted from the opening of the clamps: the partition reset ends in
  // the first cycle of slot 0 and the clamps open in its second
  int   slot_position;
  bit   slot_known;
  logic ack_before;

  always @(posedge clk) begin
    ack_before <= pwr_off_ack;
    if (rst_n !== 1'b1 || pwr_off_ack !== 1'b0) begin
      slot_known <= 1'b0;
    end else if (ack_before === 1'b1) begin
      slot_known <= 1'b1;
      slot_position <= 2;
    end else begin
      slot_position <= (slot_position + 1) % (8 * SLOT_CYCLES);
    end
  end

  // messages of the partition port checkers
  always @(posedge clk) begin
    while (wce_watch::faults.size() > 0) begin
      fail(wce_watch::faults.pop_front());
    end
  end

  // a test starts within the transfer after the node takes its start, and runs 2,560 operations
  always @(posedge clk) begin
    bist_busy <= bist_start_cycle >= 0 && cycle >= bist_start_cycle + 100 && cycle < bist_start_cycle + MBIST_CYCLES;
  end

  // power-down order: in_ready stays low from the synchronised request until the clamps open, which is the
  // cycle in which pwr_off_ack falls. Verilator has no until operator, and an until over a long sequence is
  // easily misread (A simple assertion; req implies ack; does not fail, the reply on until and first_match),
  // so the span is held in power_block and each rule is a plain implication (Assertion assertion introduction
  // 2-sequence, section 2, operators).
  power_order: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
                                (power_block && !(power_acked && !pwr_off_ack)) |-> !in_ready)
    else fail("in_ready high between the power-down request and the opening of the clamps");

  power_ack_rise: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
                                   $rose(pwr_off_ack) |-> (request_sync && !bist_busy))
    else fail("pwr_off_ack rose without a request or during an MBIST run");

  power_ack_fall: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
                                   $fell(pwr_off_ack) |-> !request_sync)
    else fail("pwr_off_ack fell while the request was high");

  mbist_ready: assert property (@(posedge clk) disable iff (!checks_on || !rst_n) bist_busy |-> !in_ready)
    else fail("in_ready high during an MBIST run");

  // reset gating: no transfer completes at an edge where its domain is in reset (Assertion assertion
  // introduction 2-sequence, section 2, overlapping implication)
  reset_formatter: assert property (@(posedge clk) disable iff (!checks_on) !rst_n |-> !(in_valid && in_ready))
    else fail("a beat was accepted while rst_n was low");

  reset_ring_formatter: assert property (@(posedge clk) disable iff (!checks_on) ring_hold |-> !in_ready)
    else fail("in_ready high while the ring node was in reset");

  reset_configuration: assert property (@(posedge clk) disable iff (!checks_on || !rst_n) !ring_seen_live |-> !in_ready)
    else fail("in_ready high after a core reset while the ring node has not left its reset, so no configuration can have arrived");

  reset_lanes: assert property (@(posedge clk) disable iff (!checks_on) !rst_n |-> (out_valid == 32'd0))
    else fail("a lane sent while rst_n was low");

  reset_ring: assert property (@(posedge ring_clk) disable iff (!checks_on) !ring_rst_n |-> !ring_out_valid)
    else fail("ring_out_valid high while ring_rst_n was low");

  // ring forwarding: each byte leaves one ring cycle after it arrives (Assertion assertion introduction
  // 2-sequence, section 1, the ##1 delay, and section 2, non-overlapping implication)
  ring_forward: assert property (@(posedge ring_clk) disable iff (!checks_on)
                                 (ring_live && ring_in_valid) |=> (!ring_live || ring_out_valid))
    else fail("a ring byte was not forwarded in the next ring cycle");

  ring_quiet: assert property (@(posedge ring_clk) disable iff (!checks_on)
                               (ring_live && !ring_in_valid) |=> (!ring_live || !ring_out_valid))
    else fail("ring_out_valid high one cycle after an idle ring cycle");

  ring_pass: assert property (@(posedge ring_clk) disable iff (!checks_on)
                              (ring_live && ring_in_valid && ring_rule == 2'd0) |=> (!ring_live || ring_out_data == $past(ring_in_data)))
    else fail("a ring byte that should pass unchanged was altered");

  ring_answer: assert property (@(posedge ring_clk) disable iff (!checks_on)
                                (ring_live && ring_in_valid && ring_rule == 2'd1) |=> (!ring_live || ring_out_data == ($past(ring_in_data) | 8'h80)))
    else fail("a request to the node did not leave as its answer");

  // lane credit rule: a lane sends only while it holds a credit, and its byte is held between bytes
  // (Assertion assertion introduction 2-sequence, section 4, $stable)
  for (genvar k = 0; k < TRACKS; k++) begin : lane_rules
    lane_credit: assert property (@(posedge clk) disable iff (!checks_on || !rst_n) out_valid[k] |-> (outstanding[k] < credit_limit))
      else fail($sformatf("lane %0d sent with %0d bytes outstanding against %0d credits", k, outstanding[k], credit_limit));

    lane_hold: assert property (@(posedge clk) disable iff (!checks_on || !rst_n) (!out_valid[k] && $past(rst_n)) |-> $stable(out_data[8*k +: 8]))
      else fail($sformatf("lane %0d changed its byte between bytes", k));
  end

  // waits
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_ready(input int limit, input string what);
    int waited;
    waited = 0;
    while (in_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > limit) abort($sformatf("%s: in_ready did not rise within %0d cycles", what, limit));
    end
  endtask

  task automatic ready_within(input int limit, input string what);
    int waited;
    waited = 0;
    while (in_ready !== 1'b1 && waited <= limit) begin
      @(posedge clk);
      waited++;
    end
    if (in_ready !== 1'b1) fail($sformatf("%s: in_ready still low after %0d cycles", what, limit));
    wait_ready(4000, what);
  endtask

  function automatic bit drained();
    if (beat_loaded && (beat_valid[0] || beat_valid[1] || beat_valid[2] || beat_valid[3])) return 1'b0;
    for (int t = 0; t < TRACKS; t++) begin
      if (source_count[t] > 0 || pending_count[t] > 0 || expect_count[t] > 0 || byte_index[t] > 0 || owed[t] > 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_drained(input int limit, input string what);
    int waited;
    int shown;
    waited = 0;
    while (!drained()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        shown = 0;
        /*verilator unroll_disable*/
        for (int t = 0; t < TRACKS && shown < 6; t++) begin
          if (source_count[t] > 0 || pending_count[t] > 0 || expect_count[t] > 0 || byte_index[t] > 0) begin
            $display("track %0d: %0d blocks unsent, %0d undecided, %0d words and %0d bytes awaited, %0d outstanding", t,
                     source_count[t], pending_count[t], expect_count[t], byte_index[t], outstanding[t]);
            shown++;
          end
        end
        abort($sformatf("%s: traffic did not drain within %0d cycles", what, limit));
      end
    end
    wait_cycles(8);
  endtask

  task automatic wait_primed(input int blocks, input int limit);
    int waited;
    int least;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      least = accepted_track[0];
      for (int t = 1; t < TRACKS; t++) begin
        if (accepted_track[t] < least) least = accepted_track[t];
      end
      if (waited > limit) abort($sformatf("windows not primed within %0d cycles (a track has %0d blocks)", limit, least));
    end while (least < blocks);
  endtask

  task automatic settle_lanes(input int quiet, input int limit);
    int calm;
    int waited;
    bit owing;
    calm = 0;
    waited = 0;
    while (calm < quiet) begin
      @(posedge clk);
      waited++;
      owing = 1'b0;
      for (int t = 0; t < TRACKS; t++) begin
        if (owed[t] > 0) owing = 1'b1;
      end
      calm = (lane_seen == 32'd0 && !owing) ? calm + 1 : 0;
      if (waited > limit) abort($sformatf("lanes still sending after %0d cycles", limit));
    end
  endtask

  task automatic check_stalled(input int limit, input string what);
    wait_cycles(4);
    /*verilator unroll_disable*/
    for (int t = 0; t < TRACKS; t++) begin
      if (outstanding[t] != limit) begin
        fail($sformatf("%s: lane %0d stopped with %0d bytes outstanding, expected %0d", what, t, outstanding[t], limit));
      end
    end
  endtask

  task automatic check_counters(input string what);
    int commit_count;
    int drop_count;
    ring_wait(16);
    read_count(COMMIT_LO, commit_count);
    read_count(DROP_LO, drop_count);
    if (commit_count != int'(commits_total % 65536)) begin
      fail($sformatf("%s: COMMIT reads %0d, the lanes show %0d codewords", what, commit_count, commits_total));
    end
    if (drop_count != int'(drops_total % 65536)) begin
      fail($sformatf("%s: DROP reads %0d, expected %0d", what, drop_count, drops_total));
    end
    if (commits_total + drops_total != accepted_total) begin
      fail($sformatf("%s: %0d blocks accepted, %0d committed and %0d dropped", what, accepted_total, commits_total, drops_total));
    end
  endtask

  // commits of a track whose lane has sent a number of words and holds its credits: a search starts only
  // while the track has three free words, which are 32 less its complete unsent words, less one while a
  // partial word is open
  function automatic int room_commits(input int t, input int sent);
    int commits;
    int words;
    bit open;
    int free;
    commits = 0;
    words = 0;
    open = 1'b0;
    while (commits < made_commits[t] && commits < DEPTH) begin
      free = 32 - (words - ((words < sent) ? words : sent)) - (open ? 1 : 0);
      if (free < 3) break;
      words = after_words[t][commits];
      open = after_open[t][commits];
      commits++;
    end
    return commits;
  endfunction

  // after a power-down the lanes keep sending complete words, and the rest of each track is lost
  function automatic void power_cut();
    /*verilator unroll_disable*/
    for (int t = 0; t < TRACKS; t++) begin
      if (byte_index[t] != 0) fail($sformatf("lane %0d stopped inside a word", t));
      clear_track(t);
    end
    drops_total = accepted_total - commits_total;
  endfunction

  // resets
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #(period_ns * (0.1 + 0.8 * random_fraction()));
    rst_n = 1'b0;
    clear_model();
    #(period_ns * cycles);
    rst_n = 1'b1;
    credit_limit = (ring_rst_n === 1'b1) ? int'(ring_register[LANE_CREDIT][3:0]) : 8;
    weights_from_ring();
  endtask

  task automatic ring_reset(input int cycles, input bit align);
    if (align) @(posedge ring_clk);
    #(RING_PERIOD * (0.1 + 0.8 * random_fraction()));
    ring_rst_n = 1'b0;
    ring_defaults();
    #(RING_PERIOD * cycles);
    ring_rst_n = 1'b1;
  endtask

  task automatic power_on(input bit shortest);
    clear_model();
    ring_defaults();
    weights_from_ring();
    credit_limit = 8;
    #(0.2);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        #(period_ns * (shortest ? 8.0 : 20.0) + 0.3);
        rst_n = 1'b1;
      end
      begin
        #(RING_PERIOD * (shortest ? 4.0 : 5.0) + 7.0);
        ring_rst_n = 1'b1;
      end
    join
    wait_ready(4000, "start");
    wait (ring_live);
    ring_wait(2);
  endtask

  task automatic power_down(input int limit, output int waited);
    @(posedge clk);
    #(period_ns * (0.1 + 0.8 * random_fraction()));
    pwr_off_req = 1'b1;
    waited = 0;
    while (pwr_off_ack !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > limit) abort($sformatf("pwr_off_ack did not rise within %0d cycles", limit));
    end
    if (waited < 5) fail($sformatf("pwr_off_ack rose %0d cycles after the request", waited));
  endtask

  task automatic power_up(input string what);
    int waited;
    @(posedge clk);
    #(period_ns * (0.1 + 0.8 * random_fraction()));
    pwr_off_req = 1'b0;
    waited = 0;
    while (pwr_off_ack !== 1'b0) begin
      @(posedge clk);
      waited++;
      if (waited > 400) abort($sformatf("%s: pwr_off_ack did not fall", what));
    end
    // two synchroniser stages, 16 cycles of partition reset and one more cycle
    if (waited < 17 || waited > 24) begin
      fail($sformatf("%s: pwr_off_ack fell %0d cycles after the request fell, expected 17 to 24", what, waited));
    end
    wait_ready(400, what);
  endtask

  // ring accesses
  task automatic ring_write_phase(input logic [7:0] address, input logic [7:0] value);
    ring_request_bytes = {24'd0, value, address, 2'b00, NODE};
    ring_request_length = 3;
    ring_collect = 1'b0;
    ring_request = 1'b1;
    wait (!ring_request);
    if (address >= W_RDS && address <= CTRL) ring_register[address] = value;
  endtask

  // a packet in the first ring cycle after a reset may be lost, but what comes out must not be corrupt
  task automatic ring_first_access();
    logic [23:0] reply;
    int replies;
    ring_send({2'b01, NODE}, ID, 8'h00, 3, reply, replies);
    if (replies == 3 && reply !== {8'h57, ID, 2'b11, NODE}) begin
      fail($sformatf("read in the first ring cycle after reset came back as %06h", reply));
    end
    if (replies == 2 && reply[15:0] !== {8'h00, ID}) begin
      fail($sformatf("read in the first ring cycle after reset left a corrupt tail %04h", reply[15:0]));
    end
    if (replies == 1 && reply[7:0] !== 8'h00) begin
      fail($sformatf("read in the first ring cycle after reset left a corrupt tail %02h", reply[7:0]));
    end
  endtask

  function automatic int fault_sram(input string path);
    int found;
    byte digit;
    found = -1;
    for (int i = 0; i + 6 < path.len(); i++) begin
      digit = path.getc(i + 6);
      if (digit >= 8'h30 && digit <= 8'h33) begin
        if (path.substr(i, i + 5) == "u_obuf") found = 8 + int'(digit - 8'h30);
        if (path.substr(i, i + 5) == "u_part") begin
          for (int j = i; j + 2 < path.len(); j++) begin
            if (path.substr(j, j + 2) == "odd") found = 2 * int'(digit - 8'h30) + 1;
            if (j + 3 < path.len() && path.substr(j, j + 3) == "even") found = 2 * int'(digit - 8'h30);
          end
        end
      end
    end
    return found;
  endfunction

  // SRAMs of a fault list separated by commas, as a mask of fail bits
  function automatic logic [11:0] fault_mask(input string list, output int first);
    logic [11:0] mask;
    string path;
    int sram;
    mask = 12'd0;
    first = -1;
    path = "";
    list = {list, ","};
    for (int i = 0; i < list.len(); i++) begin
      if (list.getc(i) != ",") begin
        path = {path, list.substr(i, i)};
      end else if (path.len() > 0) begin
        sram = fault_sram(path);
        if (sram < 0) abort($sformatf("no SRAM number for the fault path %s", path));
        if (first < 0) first = sram;
        mask[sram] = 1'b1;
        path = "";
      end
    end
    return mask;
  endfunction

  // with an SRAM to watch, its fail bit is read instead of the status for the first 1,500 cycles, and seen
  // gives the cycles from the start to the read that first showed it
  task automatic mbist_run(output int start_cycle, output int done_cycle, output int seen, input int watched,
                           input string what);
    logic [7:0] status;
    logic [7:0] fails;
    bit seen_running;
    ring_write(MBIST_CTRL, 8'h01);
    start_cycle = ring_taken_cycle;
    bist_start_cycle = start_cycle;
    seen_running = 1'b0;
    seen = -1;
    ring_wait(16);
    forever begin
      if (watched >= 0 && seen < 0 && int'(cycle) - start_cycle < 1500) begin
        ring_read((watched < 8) ? MBIST_FAIL0 : MBIST_FAIL1, fails);
        if (fails[watched % 8]) seen = ring_taken_cycle - start_cycle;
      end else begin
        ring_read(MBIST_STATUS, status);
        if (status[0]) seen_running = 1'b1;
        if (seen_running && status[1] && !status[0]) break;
      end
      if (int'(cycle) - start_cycle > 8000) abort($sformatf("%s: MBIST not done after 8000 cycles", what));
      ring_wait(2);
    end
    done_cycle = int'(cycle);
    if (done_cycle - start_cycle < MBIST_CYCLES) begin
      fail($sformatf("%s: MBIST done %0d cycles after the start", what, done_cycle - start_cycle));
    end
  endtask

  // sustained write on all 32 tracks
  task automatic run_workload();
    real rate;
    int  fewest;
    power_on(1'b0);
    credit_mode = CREDIT_PROMPT;
    beat_mode = BEAT_ROUND;
    gap_percent = 0;
    queue_all(240, 1'b1);
    wait_primed(72, 20000);

    // a commit shows at its lane as the first byte of the word that holds its first bit
    for (int t = 0; t < TRACKS; t++) begin
      window_commits[t] = -1;
    end
    longest_gap = 0;
    shortest_gap = 1 << 30;
    longest_slots = 0;
    worst_offset = 0;
    measuring = 1'b1;
    wait_cycles(40 * 320);
    measuring = 1'b0;

    rate = 0.0;
    fewest = 1 << 30;
    for (int t = 0; t < TRACKS; t++) begin
      if (window_commits[t] < fewest) fewest = window_commits[t];
      if (window_commits[t] > 0) rate += 64.0 * real'(window_commits[t]) / (window_last[t] - window_first[t]);
    end
    if (fewest < 20) fail($sformatf("a track committed only %0d blocks in the measured window", fewest));
    $display("commit interval of a track at its lane: %0d to %0d cycles, at most %0d cycles off the slot grid", shortest_gap,
             longest_gap, worst_offset);
    $display("FIGURE throughput_mbps %0.1f", rate * 1000.0);
    if (worst_offset <= 4) begin
      $display("FIGURE track_cycles %0d", longest_slots);
    end else begin
      $display("lane timing too uneven for the slot grid, so the interval is given as seen");
      $display("FIGURE track_cycles %0d", longest_gap);
    end
    beat_mode = BEAT_OFF;
  endtask

  task automatic run_mbist();
    string fault;
    int    sram;
    int    start_cycle;
    int    done_cycle;
    int    waited;
    int    seen;
    logic [11:0] faulty;
    power_on(1'b0);
    credit_mode = CREDIT_PROMPT;
    beat_mode = BEAT_RANDOM;
    gap_percent = 20;

    // March C- reads zeros first, so the bit held at 1 fails the read of element 1 at operation
    // 256 + 2 x 0x4d, and its fail bit shows before the reads of ones reach it at operation 768 + 2 x 0x4d
    // with several faulty SRAMs the first is watched, and the fail bits must name exactly the list
    if ($value$plusargs("sram_fault=%s", fault)) begin
      faulty = fault_mask(fault, sram);
      if (sram < 0) abort($sformatf("no SRAM in the fault list %s", fault));
      mbist_run(start_cycle, done_cycle, seen, sram, "fault");
      $display("fail bit of SRAM %0d first read %0d cycles after the start", sram, seen);
      if (seen < 0 || seen >= 768 + 2 * 'h4d) begin
        fail($sformatf("fail bit of SRAM %0d not seen before the reads of ones reach the stuck bit (first seen %0d cycles after the start)",
                       sram, seen));
      end
      ring_wait(16);
      ring_expect(MBIST_STATUS, DONE, 8'h0f, "test with a stuck bit");
      ring_expect(MBIST_FAIL0, faulty[7:0], 8'hff, $sformatf("fail bits with SRAMs %03h faulty", faulty));
      ring_expect(MBIST_FAIL1, {4'd0, faulty[11:8]}, 8'h0f, $sformatf("fail bits with SRAMs %03h faulty", faulty));
      return;
    end

    // refused with the partitions off
    power_down(3000, waited);
    settle_lanes(50, 2000);
    power_cut();
    ring_write(MBIST_CTRL, 8'h01);
    ring_wait(20);
    ring_expect(MBIST_STATUS, REFUSED, 8'h0f, "start with the partitions off");
    ring_expect(MBIST_FAIL0, 8'h00, 8'hff, "start with the partitions off");
    ring_expect(MBIST_FAIL1, 8'h00, 8'h0f, "start with the partitions off");
    power_up("power-up after a refused start");

    // accepted, and a second start during the test is ignored
    ring_write(MBIST_CTRL, 8'h01);
    start_cycle = ring_taken_cycle;
    bist_start_cycle = start_cycle;
    ring_wait(20);
    ring_expect(MBIST_STATUS, RUNNING, 8'h0f, "test started");
    ring_write(MBIST_CTRL, 8'h01);
    forever begin
      logic [7:0] status;
      ring_read(MBIST_STATUS, status);
      if (status[1] && !status[0]) break;
      if (int'(cycle) - start_cycle > 8000) abort("MBIST not done after 8000 cycles");
      ring_wait(2);
    end
    done_cycle = int'(cycle);
    if (done_cycle - start_cycle < MBIST_CYCLES || done_cycle - start_cycle > 3400) begin
      fail($sformatf("MBIST done %0d cycles after the start", done_cycle - start_cycle));
    end
    ring_wait(16);
    ring_expect(MBIST_STATUS, DONE | PASS, 8'h0f, "clean test");
    ring_expect(MBIST_FAIL0, 8'h00, 8'hff, "clean test");
    ring_expect(MBIST_FAIL1, 8'h00, 8'h0f, "clean test");

    // refused while blocks are held, then while words wait in a buffer, in each partition alone
    for (int p = 0; p < 4; p++) begin
      int track;
      track = 8 * p + random_below(8);
      queue_set(track, 2, 1'b0);
      wait_cycles(200);
      ring_write(MBIST_CTRL, 8'h01);
      ring_wait(20);
      ring_expect(MBIST_STATUS, DONE | PASS | REFUSED, 8'h0f, $sformatf("start with blocks held in partition %0d", p));
      queue_block(track, next_data(), 1'b1);
      wait_drained(8000, "blocks after the refused start");
      credit_mode = CREDIT_HOLD;
      queue_set(track, 1, 1'b1);
      wait_cycles(800);
      ring_write(MBIST_CTRL, 8'h01);
      ring_wait(20);
      ring_expect(MBIST_STATUS, DONE | PASS | REFUSED, 8'h0f, $sformatf("start with words in buffer %0d", p));
      credit_mode = CREDIT_PROMPT;
      wait_drained(8000, "words after the refused start");
    end
    check_counters("before the last test");

    // a power-down during a test waits for its end
    ring_write(MBIST_CTRL, 8'h01);
    start_cycle = ring_taken_cycle;
    bist_start_cycle = start_cycle;
    wait_cycles(800);
    power_down(6000, waited);
    if (int'(cycle) - start_cycle < MBIST_CYCLES) begin
      fail($sformatf("pwr_off_ack rose %0d cycles after the start of a test", int'(cycle) - start_cycle));
    end
    settle_lanes(50, 2000);
    power_cut();
    ring_wait(20);
    ring_expect(MBIST_STATUS, DONE | PASS, 8'h0f, "test with a power-down request");
    ring_expect(MBIST_FAIL0, 8'h00, 8'hff, "test with a power-down request");
    ring_expect(MBIST_FAIL1, 8'h00, 8'h0f, "test with a power-down request");
    ring_expect(PWR_STATUS, ACK | CFG_VALID, 8'h07, "partitions off");
    power_up("power-up after the test");

    queue_all(3, 1'b1);
    wait_drained(8000, "traffic after the tests");
    check_counters("after the tests");

    // a core reset ends a test
    ring_write(MBIST_CTRL, 8'h01);
    wait_cycles(1000);
    bist_start_cycle = -1;
    core_reset(8);
    ready_within(600, "core reset during a test");
    ring_wait(16);
    ring_expect(MBIST_STATUS, 8'h00, 8'h0f, "core reset during a test");
    queue_all(3, 1'b1);
    wait_drained(8000, "traffic after a core reset during a test");
    check_counters("after a core reset during a test");

    // no test starts with the first update after either reset, after an odd and an even number of starts
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        mbist_run(start_cycle, done_cycle, seen, -1, "before the resets");
        bist_start_cycle = -1;
      end
      core_reset(8);
      ready_within(600, "first update after a core reset");
      ring_wait(16);
      ring_expect(MBIST_STATUS, 8'h00, 8'h0f, "first update after a core reset");
      ring_reset(4, 1'b1);
      ring_wait(24);
      ring_expect(MBIST_STATUS, 8'h00, 8'h0f, "first update after a ring reset");
      repeat (300) begin
        @(posedge clk);
        if (in_ready !== 1'b1) fail("in_ready low after a ring reset, as if a test had started");
      end
    end

    // a start whose transfer a core reset overtakes is carried by the first update after it, and refused
    fork
      ring_write(MBIST_CTRL, 8'h01);
      begin
        wait (ring_request);
        repeat (4) @(posedge ring_clk);
        #(4.0);
        core_reset(80);
      end
    join
    ready_within(600, "start in the first update after a core reset");
    ring_wait(16);
    ring_expect(MBIST_STATUS, REFUSED, 8'h0f, "start in the first update after a core reset");
    queue_all(3, 1'b1);
    wait_drained(8000, "traffic after a refused start");
  endtask

  task automatic run_pwrdown();
    int waited;
    power_on(1'b0);
    credit_mode = CREDIT_PROMPT;
    beat_mode = BEAT_RANDOM;
    gap_percent = 0;
    empty_percent = 0;
    queue_all(80, 1'b1);
    queue_all(12, 1'b1);

    // with the windows and block FIFOs full
    wait_primed(70, 20000);
    wait_cycles(random_below(300));
    power_down(4000, waited);
    $display("first power-down acknowledged after %0d cycles", waited);
    wait_cycles(100);
    settle_lanes(300, 20000);
    power_cut();
    if (drops_total == 0) fail("the power-down dropped no block, so the FIFOs were empty");
    check_counters("first power-down");
    ring_expect(PWR_STATUS, ACK | CFG_VALID, 8'h07, "partitions off");
    wait_cycles(200);
    power_up("first power-up");
    ring_wait(16);
    ring_expect(PWR_STATUS, PART_ON | CFG_VALID, 8'h07, "partitions on");

    // again in mid data set, then a core reset while off
    wait_cycles(1200 + random_below(400));
    power_down(4000, waited);
    settle_lanes(300, 20000);
    power_cut();
    check_counters("second power-down");
    core_reset(8);
    waited = 0;
    while (pwr_off_ack !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (in_ready === 1'b1) fail("in_ready high after a core reset while off");
      if (waited > 12) abort("a high request was not acknowledged after the core reset");
    end
    ring_wait(30);
    ring_expect(PWR_STATUS, ACK | CFG_VALID, 8'h07, "off after the core reset");
    check_counters("after the core reset");
    power_up("power-up after the core reset");

    wait_drained(30000, "traffic after the power cycles");
    check_counters("end");
  endtask

  // an MBIST start and a core reset of the shortest length, in clk cycle step from about 5 ns before the
  // start's data byte. The transfer begins at the next ring edge, the clk copy changes at edge 3 or 4 after it
  // and the start is checked at the edge after that, so a reset before edge 3 must leave REFUSED from the first
  // update after the reset, and one after edge 4 a test that the reset ended and cleared. A start checked
  // before the reset shows as in_ready low with rst_n high. The result is 0 for REFUSED, 1 for either and 2
  // for a test ended by the reset
  task automatic reset_start_point(input int step, input bit extra, output int result);
    realtime data_at;
    realtime begin_at;
    realtime fall_at;
    realtime rise_at;
    realtime edge_time [$];
    bit      edge_ready [$];
    realtime after_begin [$];
    realtime limit;
    logic [7:0] status;
    bit      watching;
    bit      taken;
    int      shift;
    int      count;
    string   what;
    limit = RING_PERIOD * 6.0 + period_ns * 4.0;
    wait_ready(4000, "before a start near a core reset");
    ring_wait(2);
    if (extra) begin
      ring_write(CTRL, ring_register[CTRL]);
      ring_wait(4);
    end

    watching = 1'b1;
    fork
      while (watching) begin
        @(posedge clk);
        edge_time.push_back($realtime);
        edge_ready.push_back(in_ready === 1'b1);
      end
      begin
        fork
          ring_write(MBIST_CTRL, 8'h01);
          begin
            wait (ring_request);
            repeat (3) @(posedge ring_clk);
            data_at = $realtime + RING_PERIOD;
            // counted from the ring edge before the data byte's, since a ring period is 17 clk periods to
            // within 8 ps, so that each step falls in its own cycle of the transfer's edges
            @(posedge clk);
            repeat (int'(RING_PERIOD / period_ns) - 5 + step) @(posedge clk);
            #(period_ns * (0.1 + 0.8 * random_fraction()));
            fall_at = $realtime;
            rst_n = 1'b0;
            clear_model();
            #(period_ns * 8.0);
            rise_at = $realtime;
            rst_n = 1'b1;
          end
          begin
            wait (ring_request);
            repeat (5) @(posedge ring_clk);
            begin_at = $realtime;
          end
        join
        credit_limit = int'(ring_register[LANE_CREDIT][3:0]);
        weights_from_ring();
        while (in_ready !== 1'b1 && $realtime - rise_at <= limit) @(posedge clk);
        ring_wait(6);
        ring_read(MBIST_STATUS, status);
        watching = 1'b0;
      end
    join
    what = $sformatf("start with a core reset %0.1f ns after its data byte", fall_at - data_at);

    // edges from the start of the transfer, where an edge at that very time may count as edge 0 or 1
    taken = 1'b0;
    for (int i = 0; i < edge_time.size(); i++) begin
      if (edge_time[i] >= begin_at) after_begin.push_back(edge_time[i]);
      if (edge_time[i] > begin_at && edge_time[i] < fall_at) begin
        if (!edge_ready[i]) begin
          taken = 1'b1;
        end else if (taken) begin
          fail($sformatf("%s: in_ready rose again before the reset, so no test ran", what));
        end
      end
    end
    shift = (after_begin[0] == begin_at) ? 1 : 0;
    if (!taken && fall_at > after_begin[5 + shift]) begin
      fail($sformatf("%s: in_ready did not fall for the start by edge 6 after the transfer began", what));
    end

    // in_ready after the reset
    count = 0;
    for (int i = 0; i < edge_time.size(); i++) begin
      if (edge_time[i] > rise_at) begin
        count++;
        if (count <= 22 && edge_ready[i]) begin
          fail($sformatf("%s: in_ready high at edge %0d after rst_n rose, before the clamps open", what, count));
        end
        if (count > 22 && !edge_ready[i] && edge_time[i] - rise_at > limit) begin
          fail($sformatf("%s: in_ready low %0.1f ns after rst_n rose, as if a test had started", what,
                         edge_time[i] - rise_at));
          break;
        end
      end
    end

    // refused, ended by the reset, or either with the reset between edges 3 and 4
    if (taken || fall_at > after_begin[3 + shift]) begin
      result = 2;
      if (status !== 8'h00) fail($sformatf("%s: MBIST_STATUS reads %02h, expected 00", what, status));
    end else if (fall_at < after_begin[2]) begin
      result = 0;
      if (status !== REFUSED) fail($sformatf("%s: MBIST_STATUS reads %02h, expected 08", what, status));
    end else begin
      result = 1;
      if (status !== 8'h00 && status !== REFUSED) begin
        fail($sformatf("%s: MBIST_STATUS reads %02h, expected 00 or 08", what, status));
      end
    end
  endtask

  // each cycle once, and again after a write where REFUSED is due. The request toggle can stand at 1 through
  // the reset, which brings an update at edge 6 while the partitions are off, and a core reset mostly leaves
  // it at 0, so the write gives the other value
  task automatic reset_start_sweep();
    int result;
    int counts [3];
    beat_mode = BEAT_OFF;
    bist_start_cycle = -1;
    counts = '{0, 0, 0};
    for (int step = 0; step < 43; step++) begin
      reset_start_point(step, 1'b0, result);
      counts[result]++;
      if (result == 0) begin
        reset_start_point(step, 1'b1, result);
        counts[result]++;
      end
    end
    $display("start near a core reset: %0d refused, %0d ended by the reset, %0d at edge 3 or 4", counts[0], counts[2],
             counts[1]);
    if (counts[0] == 0 || counts[2] == 0) fail("the starts near a core reset missed one of the outcomes");
  endtask

  // a ring reset that falls between edges step and step + 1 after rst_n rises, with a ring_clk edge before
  // edge step + 1, while a request stands through the core reset. The node loads its reset word at that ring
  // edge, and the clk side can still take it at edge 6. The request toggle is not visible at the ports, so it
  // is set to 1 by three transfers after a ring reset alone: its update, a start refused with the partitions
  // off and a CTRL write
  task automatic ring_reset_point(input int step);
    int      waited;
    int      turns;
    int      count;
    realtime ring_at;
    realtime clk_at;
    realtime edge_after;
    realtime lead;
    realtime fall_at;
    realtime rise_at;
    realtime ring_fall_at;
    realtime ring_rise_at;
    realtime ring_edge_at;
    realtime limit;
    realtime edge_time [$];
    logic [7:0] status;
    bit      watching;
    string   what;
    what = $sformatf("ring reset between edges %0d and %0d after rst_n rose, with a start settled before", step,
                     step + 1);
    limit = RING_PERIOD * 6.0 + period_ns * 4.0;

    // earlier start
    power_down(400, waited);
    ring_reset(4, 1'b1);
    wait (ring_live);
    ring_wait(3);
    ring_write(MBIST_CTRL, 8'h01);
    ring_wait(4);
    ring_write(CTRL, ring_register[CTRL]);
    ring_expect(MBIST_STATUS, REFUSED, RUNNING | REFUSED, $sformatf("%s, start with the partitions off", what));
    power_up($sformatf("%s, power-up before it", what));

    // a ring edge with room for the core reset before it and no clk edge within 50 ps of it
    @(posedge ring_clk);
    ring_at = $realtime;
    @(posedge clk);
    clk_at = $realtime;
    turns = 1;
    do begin
      ring_at += RING_PERIOD;
      edge_after = clk_at + period_ns * real'(int'($floor((ring_at - clk_at) / period_ns)) + 1);
      turns++;
      if (turns > 40) abort($sformatf("%s: no ring_clk edge clear of the clk edges", what));
    end while (ring_at - clk_at < period_ns * real'(step + 10) + 1.0 || edge_after - ring_at < 0.05
               || period_ns - (edge_after - ring_at) < 0.05);
    lead = ring_at - (edge_after - period_ns);
    rise_at = edge_after - period_ns * (real'(step) + 0.1 + 0.8 * random_fraction());
    fall_at = rise_at - period_ns * 8.0;
    ring_fall_at = ring_at - lead * (0.1 + 0.8 * random_fraction());

    watching = 1'b1;
    ring_edge_at = -1.0;
    fork
      while (watching) begin
        @(posedge clk);
        if ($realtime > rise_at) edge_time.push_back($realtime);
      end
      begin
        wait (ring_rst_n === 1'b0);
        @(posedge ring_clk);
        ring_edge_at = $realtime;
      end
      begin
        #(fall_at - $realtime);
        rst_n = 1'b0;
        clear_model();
        #(rise_at - $realtime);
        rst_n = 1'b1;
        credit_limit = 8;
        #(ring_fall_at - $realtime);
        ring_rst_n = 1'b0;
        ring_defaults();
        #(RING_PERIOD * 4.0);
        ring_rst_n = 1'b1;
        ring_rise_at = $realtime;
        weights_from_ring();
        while (in_ready !== 1'b1 && $realtime - ring_rise_at <= limit) @(posedge clk);
        if (in_ready !== 1'b1) begin
          fail($sformatf("%s: in_ready still low %0.1f ns after ring_rst_n rose, expected high within %0.1f ns", what,
                         $realtime - ring_rise_at, limit));
          wait_ready(4000, what);
        end
        watching = 1'b0;
      end
    join

    // the step must have met its own timing
    count = 0;
    foreach (edge_time[i]) begin
      if (edge_time[i] < ring_fall_at) count++;
    end
    if (count != step || edge_time.size() <= step || ring_edge_at <= ring_fall_at || ring_edge_at >= edge_time[step]) begin
      fail($sformatf("%s: the step missed its timing, with the ring reset after edge %0d and a ring_clk edge at %0.3f ns",
                     what, count, ring_edge_at));
    end

    // no start since the one refused before the resets
    ring_wait(6);
    ring_read(MBIST_STATUS, status);
    if (status !== 8'h00) fail($sformatf("%s: MBIST_STATUS reads %02h, expected 00", what, status));
    if (in_ready !== 1'b1) fail($sformatf("%s: in_ready low at the read of MBIST_STATUS, expected high", what));
  endtask

  task automatic ring_reset_sweep();
    beat_mode = BEAT_OFF;
    bist_start_cycle = -1;
    wait_ready(4000, "before the ring resets near a core reset");
    for (int step = 2; step < 10; step++) begin
      ring_reset_point(step);
    end
  endtask

  task automatic run_resets();
    power_on(1'b1);

    // in_ready at both ends of a ring reset, with nothing else to hold it low
    for (int round = 0; round < 6; round++) begin
      wait_cycles(8);
      ready_watch = 1'b1;
      ring_reset(4, 1'b1);
      wait_cycles(12);
      ready_watch = 1'b0;
      ring_wait(4);
    end

    credit_mode = CREDIT_PROMPT;
    beat_mode = BEAT_RANDOM;
    gap_percent = 10;
    empty_percent = 5;

    // core reset alone in mid traffic, after an odd and an even number of writes
    for (int round = 0; round < 2; round++) begin
      ring_write(W_RDS, (round == 0) ? 8'd7 : 8'd12);
      ring_wait(24);
      weights_from_ring();
      queue_all(6, 1'b1);
      wait_cycles(600 + random_below(400));
      queue_all(4, 1'b1);
      wait_cycles(4);
      core_reset(8);
      wait_ready(3000, "after a core reset");
      wait_drained(20000, "traffic after a core reset");
      check_counters("after a core reset");
    end

    // ring reset alone in mid traffic, with a packet on the ring and beats offered throughout the reset
    set_weights(4, 2, 1);
    queue_all(6, 1'b1);
    wait_cycles(600 + random_below(400));
    queue_all(12, 1'b1);
    ring_offers = 0;
    fork
      begin
        logic [23:0] reply;
        int replies;
        ring_send({2'b01, NODE}, W_RUN, 8'h00, 3, reply, replies);
      end
      ring_reset(4, 1'b1);
    join
    if (ring_offers < 40) fail($sformatf("beats offered in only %0d cycles of the ring reset", ring_offers));
    ready_within(200, "beats after a ring reset");
    ring_first_access();
    ring_expect(ID, 8'h57, 8'hff, "after a ring reset");
    ring_expect(W_RDS, 8'h04, 8'h0f, "after a ring reset");
    ring_expect(LANE_CREDIT, 8'h08, 8'h0f, "after a ring reset");
    wait_drained(20000, "traffic across a ring reset");
    check_counters("after a ring reset");

    // ring reset alone while idle, after an odd and an even number of writes
    for (int round = 0; round < 2; round++) begin
      if (round == 0) begin
        ring_write(W_RDS, 8'd0);
      end else begin
        ring_write(W_RUN, 8'd0);
        ring_write(CTRL, 8'h00);
      end
      ring_wait(24);
      ring_reset(4, 1'b1);
      ring_wait(24);
      ring_expect(CTRL, 8'h01, 8'h01, "CTRL after a ring reset");
      ready_within(200, "ENABLE after a ring reset");
      weights_from_ring();
      queue_all(3, 1'b1);
      wait_drained(8000, "traffic after an idle ring reset");
    end

    // both resets, each release first once, in mid traffic
    for (int round = 0; round < 2; round++) begin
      ring_write(LANE_CREDIT, 8'd5);
      ring_write(W_PAR, 8'd9);
      ring_wait(24);
      weights_from_ring();
      queue_all(6, 1'b1);
      wait_cycles(600 + random_below(400));
      queue_all(4, 1'b1);
      wait_cycles(4);
      if (round == 0) begin
        fork
          ring_reset(4, 1'b1);
          begin
            #(RING_PERIOD * 1.5);
            core_reset(8);
          end
        join
      end else begin
        fork
          core_reset(80);
          begin
            #(period_ns * 6.0);
            ring_reset(4, 1'b1);
          end
        join
      end
      credit_limit = 8;
      weights_from_ring();
      fork
        ring_first_access();
        wait_ready(4000, "after both resets");
      join
      wait_drained(20000, "traffic after both resets");
      check_counters("after both resets");
    end

    // credits after the release
    credit_mode = CREDIT_HOLD;
    queue_all(3, 1'b1);
    wait_cycles(1400);
    check_stalled(8, "credits after both resets");
    credit_mode = CREDIT_PROMPT;
    wait_drained(8000, "traffic after the credit check");

    reset_start_sweep();
    ring_reset_sweep();
  endtask

  // each reset at each cycle of a configuration transfer
  task automatic run_phases();
    power_on(1'b0);
    credit_mode = CREDIT_PROMPT;
    beat_mode = BEAT_RANDOM;
    gap_percent = 0;
    empty_percent = 0;

    // with the other weights at 0, W_RDS of 0 and of 6 choose differently
    ring_write(W_RUN, 8'd0);
    ring_write(W_PAR, 8'd0);
    ring_wait(24);
    for (int step = 0; step < 24; step++) begin
      ring_write_phase(W_RDS, (step % 2 == 1) ? 8'd6 : 8'd0);
      wait_cycles(3 * step);
      core_reset(8);
      /*verilator unroll_disable*/
      for (int t = 0; t < TRACKS; t++) begin
        queue_set(t, (t % 2 == 1) ? 1 : 2, 1'b1);
      end
      wait_ready(3000, $sformatf("core reset %0d", step));
      wait_drained(6000, $sformatf("core reset %0d", step));
    end
    check_counters("after the core resets");

    for (int step = 0; step < 6; step++) begin
      ring_write(W_RUN, 8'd0);
      ring_write(W_PAR, 8'd0);
      ring_wait(24);
      ring_write_phase(W_RDS, 8'd0);
      ring_wait(step);
      ring_reset(4, 1'b0);
      ring_wait(24);
      weights_from_ring();
      /*verilator unroll_disable*/
      for (int t = 0; t < TRACKS; t++) begin
        queue_set(t, (t % 2 == 1) ? 1 : 2, 1'b1);
      end
      wait_drained(6000, $sformatf("ring reset %0d", step));
    end
    check_counters("after the ring resets");
  endtask

  // data sets of 22 and 43 blocks with the flush, while the write driver holds its credits
  task automatic run_eod();
    power_on(1'b0);
    credit_mode = CREDIT_HOLD;
    beat_mode = BEAT_RANDOM;
    gap_percent = 20;
    empty_percent = 5;
    /*verilator unroll_disable*/
    for (int t = 0; t < TRACKS; t++) begin
      queue_set(t, 22, 1'b1);
      queue_set(t, 43, 1'b1);
    end
    wait_cycles(14000);
    check_stalled(credit_limit, "credits withheld");
    begin
      int expected;
      int commit_count;
      expected = 0;
      for (int t = 0; t < TRACKS; t++) begin
        expected += room_commits(t, credit_limit / 8);
      end
      read_count(COMMIT_LO, commit_count);
      if (commit_count != expected) begin
        fail($sformatf("with credits withheld %0d codewords were committed, the room rule allows %0d", commit_count, expected));
      end
    end
    credit_mode = CREDIT_PROMPT;
    wait_cycles(3000);
    credit_mode = CREDIT_SLOW;
    slow_delay = 40;
    wait_drained(60000, "data sets of 22 and 43 blocks");
    check_counters("end of data");
  endtask

  task automatic run_credits();
    logic [7:0] values [3];
    power_on(1'b0);
    credit_mode = CREDIT_PROMPT;
    beat_mode = BEAT_RANDOM;
    gap_percent = 10;
    empty_percent = 0;

    // a later LANE_CREDIT leaves the counts alone
    ring_write(LANE_CREDIT, 8'd3);
    ring_wait(24);
    credit_mode = CREDIT_HOLD;
    queue_all(3, 1'b1);
    wait_cycles(1400);
    check_stalled(8, "after a later write of LANE_CREDIT");
    credit_mode = CREDIT_PROMPT;
    wait_drained(8000, "credits");

    // loaded with the first update after a core reset
    values[0] = 8'd3;
    values[1] = 8'd15;
    values[2] = 8'd1;
    for (int i = 0; i < 3; i++) begin
      ring_write(LANE_CREDIT, values[i]);
      ring_wait(24);
      core_reset(8);
      wait_ready(3000, "credits after a core reset");
      credit_mode = CREDIT_HOLD;
      queue_all(3, 1'b1);
      wait_cycles(1400);
      check_stalled(int'(values[i]), $sformatf("LANE_CREDIT %0d", values[i]));
      credit_mode = CREDIT_PROMPT;
      wait_drained(8000, "credits");
      check_counters("credits");
    end

    // a ring reset leaves the counts alone
    ring_reset(4, 1'b1);
    ring_wait(24);
    credit_mode = CREDIT_HOLD;
    queue_all(3, 1'b1);
    wait_cycles(1400);
    check_stalled(1, "after a ring reset");
    credit_mode = CREDIT_PROMPT;
    wait_drained(8000, "credits");

    // credits returned late
    ring_write(LANE_CREDIT, 8'd4);
    ring_wait(24);
    core_reset(8);
    wait_ready(3000, "credits after a core reset");
    credit_mode = CREDIT_SLOW;
    slow_delay = 150;
    queue_all(6, 1'b1);
    wait_drained(20000, "late credits");
    check_counters("late credits");

    // Credits returned at edges 1 to 12 after a core reset alone, and once more at the last clk edge before 60 ns
    // after edge 2 of the reset, are all lost, since the count is loaded from the ring's update after the reset
    // whatever the request toggle stood at. Each write moves the toggle, so the rounds see it at both values.
    begin
      string what;
      int credit;
      what = "credits after a core reset alone, before the load";
      credit = 4;
      for (int round = 0; round < 4; round++) begin
        int opened;
        int bound_edge;
        realtime bound;
        int least;
        int most;
        int over;
        int first_over;
        ring_write(LANE_CREDIT, 8'(credit));
        ring_wait(24);
        credit_mode = CREDIT_HOLD;
        opened = -1;
        bound_edge = -1;
        fork
          core_reset(8);
          begin
            wait (rst_n === 1'b0);
            @(posedge clk);
            @(posedge clk);
            bound = $realtime + 3.0 * RING_PERIOD;
            wait (rst_n === 1'b1);
            // driven at once as well, since rst_n can rise after the falling edge before edge 1
            credit_burst = '1;
            out_credit = '1;
            for (int edge_number = 1; edge_number <= 24 || bound_edge < 0 || edge_number <= bound_edge; edge_number++) begin
              @(posedge clk);
              if (edge_number == 12 || edge_number == bound_edge) credit_burst = '0;
              if (edge_number > 12 && bound_edge < 0 && $realtime + 2.0 * period_ns >= bound) begin
                bound_edge = edge_number + 1;
                credit_burst = '1;
              end
              @(negedge clk);
              if (opened < 0 && pwr_off_ack === 1'b0) opened = edge_number;
            end
          end
        join
        if (opened != 22) begin
          fail($sformatf("%s: the clamps opened at edge %0d after rst_n rises, not at edge 22", what, opened));
        end
        if (bound_edge <= 14) begin
          fail($sformatf("%s: 60 ns after edge 2 of the reset falls by edge %0d after rst_n rises", what, bound_edge));
        end

        // the lane rule allows every credit returned, and the bytes below are held to the tighter limit
        credit_limit = credit + 13;
        wait_ready(3000, what);
        queue_all(3, 1'b1);
        wait_cycles(1400);

        // bytes per lane
        least = outstanding[0];
        most = outstanding[0];
        over = 0;
        first_over = -1;
        for (int t = 0; t < TRACKS; t++) begin
          if (outstanding[t] < least) least = outstanding[t];
          if (outstanding[t] > most) most = outstanding[t];
          if (outstanding[t] > credit) begin
            over++;
            if (first_over < 0) first_over = t;
          end
        end
        $display("%s, round %0d: lanes sent %0d to %0d bytes, late credit at edge %0d", what, round, least, most, bound_edge);
        if (over > 0 && outstanding[first_over] == credit + 1) begin
          fail($sformatf("%s: lane %0d sent %0d bytes with LANE_CREDIT %0d, so the count was loaded before edge %0d, within 60 ns of edge 2 of the reset (round %0d, %0d lanes over)",
                         what, first_over, outstanding[first_over], credit, bound_edge, round, over));
        end else if (over > 0) begin
          fail($sformatf("%s: lane %0d sent %0d bytes with LANE_CREDIT %0d, so the count was loaded at edge %0d, where the credits of edges 1 to 12 must be lost (round %0d, %0d lanes over)",
                         what, first_over, outstanding[first_over], credit, 13 - (outstanding[first_over] - credit), round, over));
        end
        if (least < credit) begin
          fail($sformatf("%s: a lane sent only %0d bytes with LANE_CREDIT %0d (round %0d)", what, least, credit, round));
        end
        if (least != most) begin
          fail($sformatf("%s: lanes sent from %0d to %0d bytes, though they share one load (round %0d)", what, least, most, round));
        end
        credit_mode = CREDIT_PROMPT;
        wait_drained(8000, "credits");
        check_counters("credits");
      end
    end
  endtask

  task automatic run_ring();
    logic [7:0] address;
    logic [7:0] value;
    logic [7:0] node;
    logic [23:0] reply;
    logic [47:0] burst;
    logic [47:0] returned;
    int replies;
    longint accepted_before;
    logic [7:0] unmapped [10];
    power_on(1'b0);
    credit_mode = CREDIT_PROMPT;
    beat_mode = BEAT_RANDOM;
    gap_percent = 10;
    empty_percent = 5;

    // reset values
    ring_expect(ID, 8'h57, 8'hff, "reset value");
    ring_expect(W_RDS, 8'h04, 8'h0f, "reset value");
    ring_expect(W_RUN, 8'h02, 8'h0f, "reset value");
    ring_expect(W_PAR, 8'h01, 8'h0f, "reset value");
    ring_expect(LANE_CREDIT, 8'h08, 8'h0f, "reset value");
    ring_expect(CTRL, 8'h01, 8'h01, "reset value");
    ring_expect(MBIST_CTRL, 8'h00, 8'hff, "reset value");
    ring_expect(MBIST_STATUS, 8'h00, 8'h0f, "reset value");
    ring_expect(MBIST_FAIL0, 8'h00, 8'hff, "reset value");
    ring_expect(MBIST_FAIL1, 8'h00, 8'h0f, "reset value");
    ring_expect(PWR_STATUS, PART_ON | CFG_VALID, 8'h07, "running");
    ring_expect(DROP_LO, 8'h00, 8'hff, "reset value");
    ring_expect(DROP_HI, 8'h00, 8'hff, "reset value");
    ring_expect(COMMIT_LO, 8'h00, 8'hff, "reset value");
    ring_expect(COMMIT_HI, 8'h00, 8'hff, "reset value");

    // unmapped and read-only addresses
    unmapped = '{8'h06, 8'h07, 8'h0d, 8'h0e, 8'h0f, 8'h14, 8'h15, 8'h3f, 8'h80, 8'hff};
    for (int i = 0; i < 10; i++) begin
      ring_write(unmapped[i], 8'(random_word()));
      ring_expect(unmapped[i], 8'h00, 8'hff, "unmapped address");
    end
    ring_write(ID, 8'ha5);
    ring_expect(ID, 8'h57, 8'hff, "write to ID");
    ring_write(MBIST_STATUS, 8'hff);
    ring_write(MBIST_FAIL0, 8'hff);
    ring_write(PWR_STATUS, 8'hff);
    ring_write(COMMIT_LO, 8'hff);
    ring_write(DROP_HI, 8'hff);
    ring_wait(4);
    ring_expect(MBIST_STATUS, 8'h00, 8'h0f, "write to a status register");
    ring_expect(MBIST_FAIL0, 8'h00, 8'hff, "write to a status register");
    ring_expect(PWR_STATUS, PART_ON | CFG_VALID, 8'h07, "write to a status register");
    ring_expect(COMMIT_LO, 8'h00, 8'hff, "write to a status register");
    ring_expect(DROP_HI, 8'h00, 8'hff, "write to a status register");

    // configuration read back at once
    for (int i = 0; i < 8; i++) begin
      address = W_RDS + 8'(random_below(4));
      value = 8'(random_word());
      ring_write(address, value);
      ring_expect(address, value, 8'h0f, "read back");
    end
    ring_write(LANE_CREDIT, 8'h08);

    // packets for other nodes, responses and short packets pass unchanged
    for (int i = 0; i < 16; i++) begin
      node = 8'(random_word());
      if (i < 4) begin
        node[7] = 1'b1;
        node[5:0] = NODE;
      end else if (node[5:0] == NODE) begin
        node[5:0] = NODE + 6'd1;
      end
      address = (i < 4) ? W_RDS : 8'(random_word());
      value = 8'(random_word());
      ring_send(node, address, value, 3, reply, replies);
      if (replies != 3 || reply !== {value, address, node}) begin
        fail($sformatf("packet %02h %02h %02h came back as %0d bytes %06h", node, address, value, replies, reply));
      end
    end
    for (int i = 0; i < 8; i++) begin
      node = 8'(random_word());
      if (node[5:0] == NODE) node[5:0] = NODE - 6'd1;
      address = 8'(random_word());
      ring_send(node, address, 8'h00, 1 + i % 2, reply, replies);
      if (replies != 1 + i % 2 || reply[15:0] !== ((i % 2 == 1) ? {address, node} : {8'h00, node})) begin
        fail($sformatf("short packet to node %02h came back as %0d bytes %06h", node[5:0], replies, reply));
      end
    end
    value = ring_register[W_RDS];
    ring_send({2'b00, NODE}, W_RDS, 8'h0f ^ value, 2, reply, replies);
    ring_send({2'b00, NODE}, W_RDS, 8'h0f ^ value, 1, reply, replies);
    ring_expect(W_RDS, value, 8'h0f, "short write request");

    // a request that follows another packet with no idle cycle is no packet start, so it passes unchanged
    for (int i = 0; i < 2; i++) begin
      node = 8'(random_word());
      if (node[5:0] == NODE) node[5:0] = NODE + 6'd2;
      if (i == 0) begin
        burst = {8'h0f ^ value, W_RDS, 2'b00, NODE, 8'(random_word()), 8'(random_word()), node};
      end else begin
        burst = {W_RDS, 2'b01, NODE, 8'(random_word()), 8'(random_word()), 8'(random_word()), node};
      end
      ring_burst(burst, 6, returned, replies);
      if (replies != 6 || returned !== burst) begin
        fail($sformatf("burst %012h came back as %0d bytes %012h", burst, replies, returned));
      end
    end
    ring_expect(W_RDS, value, 8'h0f, "write request inside a burst");

    // writes that meet transfers in flight
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 2; j++) begin
        ring_write(W_RDS, (i == 1) ? 8'd0 : ((i == 2) ? 8'd15 : 8'(random_word())));
        ring_write(W_RUN, (i == 1) ? 8'd0 : ((i == 2) ? 8'd15 : 8'(random_word())));
        ring_write(W_PAR, (i == 1) ? 8'd0 : ((i == 2) ? 8'd15 : 8'(random_word())));
      end
      ring_wait(24);
      weights_from_ring();
      queue_all(3, 1'b1);
      ring_expect(W_PAR, ring_register[W_PAR], 8'h0f, "read during traffic");
      ring_expect(PWR_STATUS, PART_ON | CFG_VALID, 8'h07, "read during traffic");
      wait_drained(8000, "traffic after weight writes");
    end

    // the formatter port follows CTRL.ENABLE
    ring_write(CTRL, 8'h00);
    ring_wait(24);
    accepted_before = accepted_total;
    queue_all(2, 1'b1);
    repeat (400) begin
      @(posedge clk);
      if (in_ready === 1'b1) fail("in_ready high with CTRL.ENABLE at 0");
    end
    if (accepted_total != accepted_before) fail("blocks accepted with CTRL.ENABLE at 0");
    ring_write(CTRL, 8'h01);
    wait_drained(8000, "traffic after ENABLE");
    check_counters("ring");
  endtask

  // an MBIST start in the first packet that the node takes after ring_rst_n rises, byte 0 at the third ring
  // edge, on a clk domain with nothing held. The ring's update after its reset gives the clk domain the reset
  // values and no start (specification, Register ring), so in_ready rises before the start's own update begins
  // the test.
  task automatic first_packet_start(input string what);
    logic [7:0] status;
    int start_cycle;
    int done_cycle;
    bit seen_running;
    bit watching;
    bit ready_seen;

    // requested after edge 1, so the driver sends byte 0 after edge 2
    wait (ring_rst_n === 1'b1 && ring_age == 1);
    watching = 1'b1;
    ready_seen = 1'b0;
    fork
      while (watching) begin
        @(posedge clk);
        if (in_ready === 1'b1) ready_seen = 1'b1;
      end
      begin
        ring_write(MBIST_CTRL, 8'h01);
        start_cycle = ring_taken_cycle;
        bist_start_cycle = start_cycle;

        // read data byte twelve ring cycles after the start's
        ring_wait(6);
        ring_read(MBIST_STATUS, status);
        watching = 1'b0;
      end
    join
    if (!ready_seen) fail($sformatf("%s: in_ready did not rise between the resets and the test", what));
    if (status[3:0] !== RUNNING[3:0]) begin
      fail($sformatf("%s: MBIST_STATUS reads %02h twelve ring cycles after the start, expected %02h", what, status, RUNNING));
    end
    if (status[3]) begin
      bist_start_cycle = -1;
      return;
    end

    seen_running = status[0];
    while (!(seen_running && status[1] && !status[0])) begin
      if (int'(cycle) - start_cycle > 8000) abort($sformatf("%s: MBIST not done after 8000 cycles", what));
      ring_wait(2);
      ring_read(MBIST_STATUS, status);
      if (status[0]) seen_running = 1'b1;
    end
    done_cycle = int'(cycle);
    if (done_cycle - start_cycle < MBIST_CYCLES || done_cycle - start_cycle > 3400) begin
      fail($sformatf("%s: MBIST done %0d cycles after the start", what, done_cycle - start_cycle));
    end
    ring_wait(16);
    ring_expect(MBIST_STATUS, DONE | PASS, 8'h0f, what);
    ring_expect(MBIST_FAIL0, 8'h00, 8'hff, what);
    ring_expect(MBIST_FAIL1, 8'h00, 8'h0f, what);
  endtask

  // follows run_ring in the ring run, since the bench may have twelve runs at most
  task automatic run_ring_start();
    queue_all(3, 1'b1);
    wait_drained(8000, "traffic before the resets");

    // both resets, the ring's released last, so that its first update is also the first after the core reset
    fork
      ring_reset(6, 1'b1);
      begin
        wait (ring_rst_n === 1'b0);
        core_reset(8);
      end
    join
    credit_limit = 8;
    weights_from_ring();
    first_packet_start("start in the first packet after both resets");
    ready_within(600, "after the test that follows both resets");
    queue_all(3, 1'b1);
    wait_drained(8000, "traffic after the test that follows both resets");

    // ring reset alone, after a test that passed
    ring_reset(4, 1'b1);
    first_packet_start("start in the first packet after a ring reset");
    ready_within(600, "after the test that follows a ring reset");
    queue_all(3, 1'b1);
    wait_drained(8000, "traffic after the test that follows a ring reset");
    check_counters("ring start");
  endtask

  // data sets of one block on the odd tracks, each arriving at another cycle of the slot before its track's,
  // so that the window probe at the end of that slot meets a block just accepted, held or stored. Each
  // partition takes another offset, and three rounds of 640 cycles give all 40 of them.
  task automatic slot_sweep();
    int offset;
    int target;
    int places;
    int t;
    beat_mode = BEAT_OFF;
    wait_cycles(8);
    if (!slot_known) abort("slot sweep: no slot position, since the clamps have not opened");
    for (int round = 0; round < 3; round++) begin
      while (slot_position != 0) @(negedge clk);
      for (int position = 0; position < 16 * SLOT_CYCLES; position++) begin
        @(negedge clk);
        if (beat_loaded) continue;
        places = 0;
        for (int b = 0; b < 4; b++) begin
          beat_valid[b] = 1'b0;
        end
        /*verilator unroll_disable*/
        for (int q = 0; q < 4; q++) begin
          for (int p = 0; p < 4; p++) begin
            offset = (16 * round + 4 * p + q) % SLOT_CYCLES;
            target = 2 * q * SLOT_CYCLES + offset;
            if (position == target) begin
              t = 8 * p + 2 * q + 1;
              beat_data[places] = next_data();
              beat_last[places] = 1'b1;
              beat_track[places] = 5'(t);
              beat_valid[places] = 1'b1;
              places++;
            end
          end
        end
        if (places > 0) beat_loaded = 1'b1;
      end
    end
    wait_drained(4000, "slot sweep");
  endtask

  // window writes meeting searches, random mixes of tracks, gaps and data
  task automatic run_window();
    power_on(1'b0);
    credit_mode = CREDIT_PROMPT;
    slot_sweep();

    // the running sum's extreme at every place, one step from deciding, and then long inner runs, rejected by
    // the run term alone and with a parity weight. These come first, so that a miscounted analyser position
    // shows early in the run.
    beat_mode = BEAT_RANDOM;
    gap_percent = 0;
    empty_percent = 0;
    set_weights(1, 0, 0);
    queue_peaks();
    wait_drained(30000, "running-sum extremes");
    set_weights(0, 15, 0);
    queue_long_runs();
    wait_drained(30000, "long runs");
    set_weights(0, 15, 1);
    queue_long_runs();
    wait_drained(30000, "long runs with a parity weight");

    credit_mode = CREDIT_SLOW;
    slow_delay = 30;
    beat_mode = BEAT_RANDOM;
    gap_percent = 40;
    empty_percent = 10;

    set_weights(1 + random_below(15), random_below(16), random_below(16));
    /*verilator unroll_disable*/
    for (int t = 0; t < TRACKS; t++) begin
      queue_set(t, 1 + random_below(16), 1'b1);
      if (random_below(100) < 30) queue_set(t, 1 + random_below(8), 1'b1);
    end
    wait_drained(30000, "random data sets");

    // saturated run length and clamped running sum
    set_weights(0, 0, 0);
    data_style = DATA_ZERO;
    queue_all(12, 1'b1);
    wait_drained(12000, "zero data");
    data_style = DATA_ONE;
    queue_all(4, 1'b1);
    wait_drained(8000, "one data");
    data_style = DATA_MIXED;
    set_weights(15, 1, 15);
    queue_all(4, 1'b1);
    wait_drained(8000, "from a clamped state");

    // upper clamp of the running sum
    set_weights(0, 0, 0);
    data_style = DATA_HIGH;
    queue_all(18, 1'b1);
    wait_drained(12000, "data of rising sum");
    data_style = DATA_MIXED;
    set_weights(15, 1, 15);
    queue_all(4, 1'b1);
    wait_drained(8000, "from the upper clamp");

    // one clean candidate in every block near the upper clamp, so that each scorer position wins searches
    // with scores above 2,048
    set_weights(8, 15, 0);
    data_style = DATA_CLEAN;
    queue_all(16, 1'b1);
    wait_drained(12000, "clean candidates near the upper clamp");
    data_style = DATA_MIXED;

    // blocks arriving one by one around the searches
    set_weights(4, 2, 1);
    gap_percent = 90;
    /*verilator unroll_disable*/
    for (int t = 0; t < TRACKS; t++) begin
      queue_set(t, 2 + random_below(8), 1'b1);
    end
    wait_drained(20000, "trickled blocks");

    // long runs across the analysers
    data_style = DATA_RUNS;
    set_weights(0, 15, 0);
    queue_all(6, 1'b1);
    wait_drained(12000, "run data");
    set_weights(2, 15, 1);
    queue_all(6, 1'b1);
    wait_drained(12000, "run data");
    data_style = DATA_MIXED;

    // planted runs, chosen by the run term alone in every partition, and then with a small running-sum weight
    // breaking its ties, each place in one partition
    credit_mode = CREDIT_PROMPT;
    gap_percent = 0;
    set_weights(0, 15, 0);
    queue_planted(1'b0);
    wait_drained(30000, "planted runs");
    set_weights(1, 15, 0);
    queue_planted(1'b1);
    wait_drained(30000, "planted runs with a running-sum weight");

    credit_mode = CREDIT_SLOW;

    // one partition flooded
    gap_percent = 0;
    set_weights(1, 15, 0);
    for (int t = 8; t < 16; t++) begin
      queue_set(t, 20, 1'b1);
    end
    queue_set(0, 3, 1'b1);
    queue_set(31, 3, 1'b1);
    wait_drained(12000, "one partition flooded");
    check_counters("window");
  endtask

  task automatic run_case(input string name, input int w_rds, input int w_run, input int w_par);
    string blocks_file;
    string lanes_file;
    int    handle;
    int    lane;
    int    blocks;
    blocks_file = {"tests/cases/", name, ".blocks.hex"};
    lanes_file = {"tests/cases/", name, ".lanes.hex"};
    handle = $fopen(blocks_file, "r");
    if (handle == 0) begin
      fail($sformatf("vector case %s: %s is missing", name, blocks_file));
      return;
    end
    $fclose(handle);
    handle = $fopen(lanes_file, "r");
    if (handle == 0) begin
      fail($sformatf("vector case %s: %s is missing", name, lanes_file));
      return;
    end
    $fclose(handle);
    for (int i = 0; i < CASE_LINES; i++) begin
      case_blocks[i] = {80{1'b1}};
      case_lanes[i] = 16'hffff;
    end
    $readmemh(blocks_file, case_blocks);
    $readmemh(lanes_file, case_lanes);

    core_reset(8);
    wait_ready(3000, name);
    set_weights(w_rds, w_run, w_par);
    for (int t = 0; t < TRACKS; t++) begin
      case_count[t] = 0;
      case_next[t] = 0;
    end
    for (int i = 0; i < CASE_LINES && case_lanes[i] !== 16'hffff; i++) begin
      lane = int'(case_lanes[i][15:8]);
      if (lane >= TRACKS || case_count[lane] >= CASE_BYTES) abort($sformatf("vector case %s: bad lane line %0d", name, i));
      case_byte[lane][case_count[lane]] = case_lanes[i][7:0];
      case_count[lane]++;
    end
    blocks = 0;
    for (int i = 0; i < CASE_LINES && case_blocks[i] !== {80{1'b1}}; i++) begin
      if (case_blocks[i][79:72] >= 8'd32) abort($sformatf("vector case %s: bad track on line %0d", name, i));
      queue_block(int'(case_blocks[i][79:72]), case_blocks[i][63:0], case_blocks[i][71:64] != 8'd0);
      blocks++;
    end
    if (blocks == 0) fail($sformatf("vector case %s holds no block", name));
    case_active = 1'b1;
    wait_drained(60000, name);
    case_active = 1'b0;
    /*verilator unroll_disable*/
    for (int t = 0; t < TRACKS; t++) begin
      if (case_next[t] != case_count[t]) begin
        fail($sformatf("vector case %s: lane %0d sent %0d of %0d bytes", name, t, case_next[t], case_count[t]));
      end
    end
    $display("vector case %s: %0d blocks, every lane byte matched", name, blocks);
  endtask

  task automatic run_cases();
    power_on(1'b0);
    credit_mode = CREDIT_PROMPT;
    beat_mode = BEAT_RANDOM;
    gap_percent = 10;
    empty_percent = 5;
    run_case("mixed_sets", 4, 2, 1);
    run_case("runs_weights", 1, 7, 3);
    run_case("zero_weights", 0, 0, 0);
  endtask

  // run selection
  initial begin
    int seed;
    real watchdog_cycles;
    errors = 0;
    checks_on = 1'b0;
    cycle = 0;
    period_ns = 0.0;
    measuring = 1'b0;
    case_active = 1'b0;
    data_style = DATA_MIXED;
    beat_mode = BEAT_OFF;
    gap_percent = 0;
    empty_percent = 0;
    round_pointer = 0;
    beat_loaded = 1'b0;
    credit_mode = CREDIT_PROMPT;
    credit_limit = 8;
    slow_delay = 1;
    bist_start_cycle = -1;
    for (int b = 0; b < 4; b++) begin
      beat_valid[b] = 1'b0;
      beat_last[b] = 1'b0;
      beat_track[b] = 5'd0;
      beat_data[b] = 64'd0;
    end
    for (int t = 0; t < TRACKS; t++) begin
      source_head[t] = 0;
      source_count[t] = 0;
      owed[t] = 0;
      credit_wait[t] = 0;
      outstanding[t] = 0;
      case_count[t] = 0;
      case_next[t] = 0;
    end
    clear_model();
    ring_defaults();
    weights_from_ring();

    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    drive_valid = 1'b0;
    drive_data = '0;
    drive_track = '0;
    drive_lane_valid = '0;
    drive_last = '0;
    drive_credit = '0;
    credit_burst = '0;
    in_valid = 1'b0;
    in_data = '0;
    in_track = '0;
    in_lane_valid = '0;
    in_last = '0;
    out_credit = '0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    ring_rule = 2'd0;
    ring_collect = 1'b1;
    pwr_off_req = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h85eb_ca6b);
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = (random_state ^ 32'(test_name.getc(i))) * 32'h0100_0193;
    end
    if (random_state == 32'd0) random_state = 32'h1234_5678;
    begin
      real period;
      if (!$value$plusargs("period_ns=%f", period)) period = 1.176;
      period_ns = period;
    end

    fork
      begin
        #(period_ns * 3.0);
        checks_on = 1'b1;
        if (wce_watch::watched == 4) begin
          $display("partition port checks in all four partitions");
        end else begin
          $display("note: partition port checks in %0d partitions; make check-part-ports binds them (tb/wce_part_bind.sv)",
                   wce_watch::watched);
        end
      end
      begin
        watchdog_cycles = 400000.0;
        #(period_ns * watchdog_cycles);
        abort("watchdog: the run did not end");
      end
    join_none

    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": run_workload();
      "mbist":    run_mbist();
      "pwrdown":  run_pwrdown();
      "resets":   run_resets();
      "phases":   run_phases();
      "eod":      run_eod();
      "credits":  run_credits();
      "ring": begin
        run_ring();
        run_ring_start();
      end
      "window":   run_window();
      "cases":    run_cases();
      default:    abort($sformatf("no run named %s", test_name));
    endcase

    wait_cycles(20);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
