`timescale 1ns/1ps

package garut_tb_pkg;

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CAPABILITY = 12'h004;
  localparam logic [11:0] ADDRESS_CTRL = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_CFG_RELIABILITY = 12'h010;
  localparam logic [11:0] ADDRESS_CFG_OFFSET = 12'h014;
  localparam logic [11:0] ADDRESS_LAST_FRAME = 12'h018;
  localparam logic [11:0] ADDRESS_FLAG_RELEASE = 12'h01C;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h020;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h024;
  localparam logic [11:0] ADDRESS_COUNTER_CLEAR = 12'h028;
  localparam logic [11:0] ADDRESS_FRAMES_DONE = 12'h030;
  localparam logic [11:0] ADDRESS_FRAMES_FAILED = 12'h034;
  localparam logic [11:0] ADDRESS_FRAMES_DROPPED = 12'h038;
  localparam logic [11:0] ADDRESS_ROWS_CORRECTED = 12'h03C;
  localparam logic [11:0] ADDRESS_ROWS_FAILED = 12'h040;
  localparam logic [11:0] ADDRESS_ROW_FLAGS = 12'h800;

  // reset values
  localparam logic [31:0] ID_VALUE = 32'h4745_4343;
  localparam logic [31:0] RELIABILITY_RESET = 32'h0000_0537;
  localparam logic [31:0] OFFSET_RESET = 32'h0000_0001;

  // responses
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // interrupt causes
  localparam int CAUSE_DONE = 0;
  localparam int CAUSE_FAILED = 1;
  localparam int CAUSE_DROPPED = 2;

  // frame
  localparam int FRAME_BEATS = 320;
  localparam int FRAME_ROWS = 256;
  localparam int PASS_BITS = 264;

  // egress status
  localparam int TUSER_FAILED = 3;
  localparam int TUSER_REDECODED = 4;
  localparam int TUSER_FRAME_FAILED = 5;

  // case capacity
  localparam int MAX_BEATS = 4096;
  localparam int MAX_FRAMES = 12;

  // inputs are driven a quarter period after the rising edge and outputs are sampled
  // at the falling edge, so no check depends on the order of events at an edge
  real drive_delay = 0.25;
  longint unsigned cycle = 0;
  string test_name = "";

  function automatic void fail(input string message);
    $display("BENCH FAIL test %s cycle %0d: %s", test_name, cycle, message);
    $finish;
  endfunction

  // reference of the row code and the outer decoder, from the specification, for the frames
  // that the bench derives from a case. The functions are pure and kept whole, so that the
  // simulator builds each of them once.
  localparam int ROW_BITS = 160;
  localparam int CHECK_BITS = 32;
  localparam int CIRCULANT = 64;
  localparam int COLUMNS = 32;
  localparam int LAYERS = 4;
  localparam int PARTITIONS = 4;
  localparam int OUTCOME_FAILED = 4;

  // check bits toggled by each bit of the packed syndromes, filled by reference_setup
  logic [31:0] check_of_syndrome [CHECK_BITS];

  // GF(2^8) with x^8 + x^4 + x^3 + x^2 + 1
  function automatic logic [7:0] gf_times_alpha(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1D : 8'h00);
  endfunction

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product ^= shifted;
      end
      shifted = gf_times_alpha(shifted);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_power(input logic [7:0] a, input int exponent);
    logic [7:0] result;
    logic [7:0] square;
    int remaining;
    result = 8'd1;
    square = a;
    remaining = exponent;
    while (remaining > 0) begin
      if (remaining[0]) begin
        result = gf_multiply(result, square);
      end
      square = gf_multiply(square, square);
      remaining = remaining >> 1;
    end
    return result;
  endfunction

  function automatic logic [7:0] gf_alpha(input int exponent);
    return gf_power(8'h02, ((exponent % 255) + 255) % 255);
  endfunction

  function automatic logic [7:0] gf_divide(input logic [7:0] a, input logic [7:0] b);
    return gf_multiply(a, gf_power(b, 254));
  endfunction

  // {S7, S5, S3, S1}
  function automatic logic [31:0] row_syndromes(input logic [ROW_BITS-1:0] row);
    /* verilator no_inline_task */
    logic [31:0] packed_value;
    logic [7:0] term [4];
    packed_value = '0;
    term = '{8'd1, 8'd1, 8'd1, 8'd1};
    for (int i = 0; i < ROW_BITS; i++) begin
      if (row[i]) begin
        packed_value ^= {term[3], term[2], term[1], term[0]};
      end
      for (int j = 0; j < 4; j++) begin
        for (int step = 0; step < 2 * j + 1; step++) begin
          term[j] = gf_times_alpha(term[j]);
        end
      end
    end
    return packed_value;
  endfunction

  function automatic void reference_setup();
    logic [31:0] system [CHECK_BITS];
    logic [31:0] inverse [CHECK_BITS];
    logic [31:0] column_syndrome;
    logic [31:0] swap;
    int pivot;

    // invert the map from the 32 check bits to the syndromes
    for (int k = 0; k < CHECK_BITS; k++) begin
      system[k] = '0;
      inverse[k] = 32'd1 << k;
    end
    for (int i = 0; i < CHECK_BITS; i++) begin
      column_syndrome = row_syndromes(ROW_BITS'(1) << i);
      for (int k = 0; k < CHECK_BITS; k++) begin
        system[k][i] = column_syndrome[k];
      end
    end
    for (int column = 0; column < CHECK_BITS; column++) begin
      pivot = column;
      while (!system[pivot][column]) begin
        pivot++;
      end
      swap = system[column];
      system[column] = system[pivot];
      system[pivot] = swap;
      swap = inverse[column];
      inverse[column] = inverse[pivot];
      inverse[pivot] = swap;
      for (int r = 0; r < CHECK_BITS; r++) begin
        if (r != column && system[r][column]) begin
          system[r] ^= system[column];
          inverse[r] ^= inverse[column];
        end
      end
    end
    for (int k = 0; k < CHECK_BITS; k++) begin
      check_of_syndrome[k] = '0;
      for (int i = 0; i < CHECK_BITS; i++) begin
        check_of_syndrome[k][i] = inverse[i][k];
      end
    end
  endfunction

  function automatic logic [ROW_BITS-1:0] encode_row(input logic [127:0] data, input logic [7:0] stage,
                                                     input logic [31:0] check_table [CHECK_BITS]);
    /* verilator no_inline_task */
    logic [ROW_BITS-1:0] row;
    logic [31:0] target;
    row = {data, 32'd0};
    target = row_syndromes(row) ^ {stage, 24'd0};
    for (int k = 0; k < CHECK_BITS; k++) begin
      if (target[k]) begin
        row[CHECK_BITS-1:0] ^= check_table[k];
      end
    end
    return row;
  endfunction

  typedef struct {
    int         count;
    int         location [4];
    bit         corrected;
  } roots_t;

  // roots alpha^-i, i in 0 to 159, of a locator of the given degree
  function automatic roots_t chien(input logic [7:0] locator [9], input int degree);
    /* verilator no_inline_task */
    roots_t roots;
    logic [7:0] point;
    logic [7:0] sum;
    roots.count = 0;
    roots.location = '{0, 0, 0, 0};
    point = 8'd1;
    for (int i = 0; i < ROW_BITS; i++) begin
      sum = '0;
      for (int d = degree; d >= 0; d--) begin
        sum = gf_multiply(sum, point) ^ locator[d];
      end
      if (sum == 0) begin
        if (roots.count < 4) begin
          roots.location[roots.count] = i;
        end
        roots.count++;
      end
      point = gf_multiply(point, 8'h8E);
    end
    roots.corrected = roots.count == degree;
    return roots;
  endfunction

  typedef struct {
    int         outcome;
    int         count;
    int         location [4];
    logic [7:0] raw_s7;
    logic [7:0] stage;
  } first_pass_t;

  function automatic first_pass_t first_pass(input logic [ROW_BITS-1:0] row);
    /* verilator no_inline_task */
    first_pass_t result;
    logic [31:0] syndrome;
    logic [7:0] s1;
    logic [7:0] s3;
    logic [7:0] s5;
    logic [7:0] d;
    logic [7:0] locator [9];
    int degree;
    roots_t roots;
    syndrome = row_syndromes(row);
    {result.raw_s7, s5, s3, s1} = syndrome;
    result.stage = result.raw_s7;
    result.outcome = OUTCOME_FAILED;
    result.count = 0;
    result.location = '{0, 0, 0, 0};
    locator = '{8'd1, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0};
    d = gf_multiply(gf_multiply(s1, s1), s1) ^ s3;
    if (s1 == 0 && s3 == 0 && s5 == 0) begin
      degree = 0;
    end else if (d != 0) begin
      locator[1] = s1;
      locator[2] = gf_divide(gf_multiply(gf_multiply(s1, s1), s3) ^ s5, d);
      locator[3] = d ^ gf_multiply(s1, locator[2]);
      degree = 3;
      while (degree > 0 && locator[degree] == 0) begin
        degree--;
      end
    end else if (s1 != 0 && s5 == gf_power(s1, 5)) begin
      locator[1] = s1;
      degree = 1;
    end else begin
      return result;
    end
    roots = chien(locator, degree);
    if (!roots.corrected) begin
      return result;
    end
    result.outcome = roots.count;
    result.count = roots.count;
    for (int k = 0; k < roots.count; k++) begin
      result.location[k] = roots.location[k];
      result.stage ^= gf_alpha(7 * roots.location[k]);
    end
    return result;
  endfunction

  // Berlekamp-Massey over S1 to S8, with S7 of the error pattern alone
  function automatic roots_t redecode(input logic [ROW_BITS-1:0] row, input logic [7:0] decided);
    /* verilator no_inline_task */
    roots_t roots;
    logic [31:0] syndrome;
    logic [7:0] sequence_value [8];
    logic [7:0] connection [9];
    logic [7:0] previous [9];
    logic [7:0] updated [9];
    logic [7:0] discrepancy;
    logic [7:0] previous_discrepancy;
    logic [7:0] scale;
    int length;
    int gap;
    syndrome = row_syndromes(row);
    sequence_value[0] = syndrome[7:0];
    sequence_value[2] = syndrome[15:8];
    sequence_value[4] = syndrome[23:16];
    sequence_value[6] = syndrome[31:24] ^ decided;
    sequence_value[1] = gf_multiply(sequence_value[0], sequence_value[0]);
    sequence_value[3] = gf_multiply(sequence_value[1], sequence_value[1]);
    sequence_value[5] = gf_multiply(sequence_value[2], sequence_value[2]);
    sequence_value[7] = gf_multiply(sequence_value[3], sequence_value[3]);
    connection = '{8'd1, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0};
    previous = connection;
    length = 0;
    gap = 1;
    previous_discrepancy = 8'd1;
    for (int n = 0; n < 8; n++) begin
      discrepancy = sequence_value[n];
      for (int i = 1; i <= length; i++) begin
        discrepancy ^= gf_multiply(connection[i], sequence_value[n - i]);
      end
      if (discrepancy == 0) begin
        gap++;
        continue;
      end
      scale = gf_divide(discrepancy, previous_discrepancy);
      updated = connection;
      for (int i = 0; i + gap < 9; i++) begin
        updated[i + gap] ^= gf_multiply(scale, previous[i]);
      end
      if (2 * length <= n) begin
        previous = connection;
        previous_discrepancy = discrepancy;
        length = n + 1 - length;
        gap = 1;
      end else begin
        gap++;
      end
      connection = updated;
    end
    if (length > 4) begin
      roots.count = 0;
      roots.location = '{0, 0, 0, 0};
      roots.corrected = 1'b0;
      return roots;
    end
    return chien(connection, length);
  endfunction

  // layered offset min-sum over the frame's stage symbols
  typedef struct {
    int min1;
    int min2;
    int index;
    int sign;
  } check_state_t;

  function automatic int saturate(input int value);
    return value > 31 ? 31 : (value < -31 ? -31 : value);
  endfunction

  function automatic int check_message(input check_state_t state, input int column, input int edge_sign, input int offset);
    int magnitude;
    magnitude = column == state.index ? state.min2 : state.min1;
    magnitude = magnitude > offset ? magnitude - offset : 0;
    return (state.sign ^ edge_sign) ? -magnitude : magnitude;
  endfunction

  // merged state of one check of a layer from the values of its 32 edges. In the stale
  // partition every edge, smaller or not, moves the first minimum into the second.
  function automatic check_state_t merge_check(input int value [COLUMNS], input int stale);
    /* verilator no_inline_task */
    check_state_t partial;
    check_state_t merged;
    int magnitude;
    for (int p = 0; p < PARTITIONS; p++) begin
      partial = '{min1: 7, min2: 7, index: 0, sign: 0};
      for (int b = 0; b < 8; b++) begin
        magnitude = value[8 * p + b] < 0 ? -value[8 * p + b] : value[8 * p + b];
        magnitude = magnitude > 7 ? 7 : magnitude;
        if (magnitude < partial.min1) begin
          partial.min2 = partial.min1;
          partial.min1 = magnitude;
          partial.index = 8 * p + b;
        end else if (p == stale) begin
          partial.min2 = partial.min1;
        end else if (magnitude < partial.min2) begin
          partial.min2 = magnitude;
        end
        partial.sign ^= int'(value[8 * p + b] < 0);
      end
      if (p == 0) begin
        merged = partial;
      end else begin
        if (partial.min1 < merged.min1) begin
          merged.min2 = merged.min1 < partial.min2 ? merged.min1 : partial.min2;
          merged.min1 = partial.min1;
          merged.index = partial.index;
        end else begin
          merged.min2 = merged.min2 < partial.min1 ? merged.min2 : partial.min1;
        end
        merged.sign ^= partial.sign;
      end
    end
    return merged;
  endfunction

  // decided stage symbols of the 256 rows; the outer decode succeeded when it returns 1.
  // checks is always CIRCULANT, an argument so that the simulator keeps the loop rolled.
  // stale_partition's state of stale_check is merged as merge_check describes, -1 for none.
  function automatic bit outer_decode(input int channel [COLUMNS][CIRCULANT], input int offset, input int iterations,
                                      input int checks, input int stale_check, input int stale_partition,
                                      output logic [7:0] decided [256]);
    /* verilator no_inline_task */
    int posterior [COLUMNS][CIRCULANT];
    check_state_t state [LAYERS][CIRCULANT];
    bit signs [LAYERS][COLUMNS][CIRCULANT];
    int value [COLUMNS];
    int position;
    int old_message;
    bit failed;
    check_state_t merged;
    posterior = channel;
    for (int iteration = 0; iteration < iterations; iteration++) begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        for (int check = 0; check < checks; check++) begin
          for (int column = 0; column < COLUMNS; column++) begin
            position = (check + layer * column) % CIRCULANT;
            old_message = iteration == 0 ? 0 : check_message(state[layer][check], column, signs[layer][column][check], offset);
            value[column] = saturate(posterior[column][position] - old_message);
            signs[layer][column][check] = value[column] < 0;
          end
          merged = merge_check(value, check == stale_check ? stale_partition : -1);
          state[layer][check] = merged;
          for (int column = 0; column < COLUMNS; column++) begin
            position = (check + layer * column) % CIRCULANT;
            posterior[column][position] = saturate(value[column] + check_message(merged, column, signs[layer][column][check], offset));
          end
        end
      end
    end
    failed = 1'b0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int check = 0; check < checks; check++) begin
        for (int column = 0; column < COLUMNS; column++) begin
          value[column] = posterior[column][(check + layer * column) % CIRCULANT];
        end
        merged = merge_check(value, -1);
        failed |= merged.sign != 0;
      end
    end
    for (int row = 0; row < 256; row++) begin
      for (int b = 0; b < 8; b++) begin
        decided[row][b] = posterior[8 * (row % PARTITIONS) + b][row / PARTITIONS] < 0;
      end
    end
    return !failed;
  endfunction

  // the bench's own random sequence, so that derived frames are the same in every simulator
  int unsigned sequence_state;

  function automatic void seed_sequence(input int unsigned seed);
    sequence_state = seed == 0 ? 32'h2545_F491 : seed;
  endfunction

  function automatic int random_below(input int limit);
    sequence_state ^= sequence_state << 13;
    sequence_state ^= sequence_state >> 17;
    sequence_state ^= sequence_state << 5;
    return int'(sequence_state % limit);
  endfunction

  function automatic logic [11:0] flag_address(input int bank, input int row);
    return ADDRESS_ROW_FLAGS | 12'(bank << 10) | 12'(row << 2);
  endfunction

endpackage
