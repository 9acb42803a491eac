// Window checker of one byte lane. Each qualified edge of strobe record C
// takes the direction of the oldest of the eight most recent burst
// descriptors that owns it, and every DQ transition of data records C-2 to
// C+1, and every DM transition in a write, is checked against that edge's
// open setup and hold window. The burst extents are prepared a cycle ahead.
// Stage 1 resolves ownership and marks the violating transitions, stage 2
// finds the earliest one and its lines, and stage 3 loads the outputs. A
// deskew apply blanks a range of records, and each record carries its
// blanking flag from stage 1 to the outputs.
module lane_matcher (
  input  logic         clk,
  input  logic         descriptor_clk,
  input  logic         rst_n,
  input  logic         record_valid,
  input  logic [7:0]   record_time,
  // Unused: the strobe level bit, chip select, start bit 10 (a start is at
  // most 1023) and the samples that no window reaches
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  strobe_record,
  input  logic [383:0] data_records,
  input  logic [7:0]   dsc_time,
  input  logic [31:0]  dsc_desc,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         dsc_blank,
  input  logic [7:0]   previous_sample_time,
  input  logic         lane_enable,
  input  logic [3:0]   strobe_fraction,
  input  logic [7:0]   write_setup,
  input  logic [7:0]   write_hold,
  input  logic [7:0]   read_setup,
  input  logic [7:0]   read_hold,
  input  logic [9:0]   ck_period,
  output logic         vio_record,
  output logic         vio_blank,
  output logic         blank_open,
  output logic         vio_valid,
  output logic         vio_unresolved,
  output logic [1:0]   vio_checked,
  output logic [1:0]   vio_edges,
  output logic         vio_write,
  output logic [9:0]   vio_offset,
  output logic [9:0]   vio_edge,
  output logic [8:0]   vio_lines,
  output logic         vio_lines_known
);

  localparam int ENGINES = 3;
  localparam int LIST = 8;
  localparam int DELAY = 2;
  localparam int RECORDS = 4;
  localparam int EVENTS = 4;
  localparam logic [5:0] BLANK_REMAINING = 6'd47;

  // Transition position p stands for sample p mod 16 of record C - 2 + p / 16,
  // at x = 16*p - 520. With 8-bit signed limits no window reaches below
  // position 7 or above position 55, so only those are kept.
  localparam int FIRST = 7;
  localparam int LAST = 55;

  typedef struct packed {
    logic [10:0] start;
    logic [1:0]  code;
    logic        write;
    logic        valid;
  } descriptor_t;

  typedef struct packed {
    logic [7:0] clock;
    logic [7:0] start_clock;
    logic [3:0] start_sample;
    logic [1:0] code;
    logic       write;
    logic       valid;
  } entry_t;

  function automatic logic signed [9:0] clamp(input logic signed [15:0] value);
    logic signed [9:0] result;
    if (value > 16'sd511) begin
      result = 10'sd511;
    end else if (value < -16'sd512) begin
      result = -10'sd512;
    end else begin
      result = value[9:0];
    end
    return result;
  endfunction

  function automatic logic [1:0] count_ones(input logic [ENGINES-1:0] bits);
    logic [1:0] total;
    total = 2'd0;
    for (int k = 0; k < ENGINES; k++) begin
      total = total + {1'b0, bits[k]};
    end
    return total;
  endfunction

  // Descriptor delay
  // A descriptor that arrives when dsc_time is d joins the list two cycles
  // later, so record C, in stage 1 while dsc_time is C + 3, sees exactly the
  // descriptors that arrived up to C. The top sends a descriptor of command
  // clock m when dsc_time is m, or later while the lane catches up after a
  // forward step of dsc_time, and counts its signed start from clock d. A
  // write with a latency of one CK can start in its command's own clock. The
  // delay and the list run on descriptor_clk, which keeps running while the
  // lane is disabled, so that a burst whose command came in that time is
  // still owned once the lane is enabled again. Bit 2 marks the first
  // descriptors of a new command alignment, and every older entry is dropped
  // when they join the list.
  descriptor_t incoming_first;
  descriptor_t incoming_second;
  descriptor_t delayed_first [DELAY];
  descriptor_t delayed_second [DELAY];
  logic [7:0]  delayed_clock [DELAY];
  logic        delayed_flush [DELAY];

  assign incoming_first = {dsc_desc[15:5], dsc_desc[4:3], dsc_desc[1], dsc_desc[0]};
  assign incoming_second = {dsc_desc[31:21], dsc_desc[20:19], dsc_desc[17], dsc_desc[16]};

  always_ff @(posedge descriptor_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DELAY; i++) begin
        delayed_first[i] <= '0;
        delayed_second[i] <= '0;
        delayed_clock[i] <= '0;
        delayed_flush[i] <= 1'b0;
      end
    end else begin
      delayed_first[0] <= incoming_first;
      delayed_second[0] <= incoming_second;
      delayed_clock[0] <= dsc_time;
      delayed_flush[0] <= dsc_desc[2];
      for (int i = 1; i < DELAY; i++) begin
        delayed_first[i] <= delayed_first[i-1];
        delayed_second[i] <= delayed_second[i-1];
        delayed_clock[i] <= delayed_clock[i-1];
        delayed_flush[i] <= delayed_flush[i-1];
      end
    end
  end

  // Descriptor list, newest in entry 0
  // The list and its burst extents are prepared one cycle ahead, for record
  // C + 1, so that stage 1 only compares. An entry's valid bit says that it
  // counts for the record now in stage 1.
  entry_t list [LIST];
  entry_t next_list [LIST];
  entry_t stored [LIST];
  entry_t arriving_newer;
  entry_t arriving_older;
  logic [1:0] arriving_count;

  function automatic entry_t make_entry(input descriptor_t burst, input logic [7:0] clock);
    entry_t entry;
    entry.clock = clock;
    entry.start_clock = clock + {burst.start[10], burst.start[10:4]};
    entry.start_sample = burst.start[3:0];
    entry.code = burst.code;
    entry.write = burst.write;
    entry.valid = burst.valid;
    return entry;
  endfunction

  descriptor_t last_first;
  descriptor_t last_second;

  assign last_first = delayed_first[DELAY-1];
  assign last_second = delayed_second[DELAY-1];
  assign arriving_count = {1'b0, last_first.valid} + {1'b0, last_second.valid};
  assign arriving_older = make_entry(last_first, delayed_clock[DELAY-1]);
  assign arriving_newer = make_entry(last_second.valid ? last_second : last_first, delayed_clock[DELAY-1]);

  for (genvar n = 0; n < LIST; n++) begin : g_list
    entry_t shift_one;
    entry_t shift_two;

    if (n == 0) begin : g_newest
      assign shift_one = arriving_newer;
      assign shift_two = arriving_newer;
    end else if (n == 1) begin : g_second
      assign shift_one = list[0];
      assign shift_two = arriving_older;
    end else begin : g_older
      assign shift_one = list[n-1];
      assign shift_two = list[n-2];
    end

    always_comb begin
      case (arriving_count)
        2'd0:    next_list[n] = list[n];
        2'd1:    next_list[n] = shift_one;
        default: next_list[n] = shift_two;
      endcase
    end
  end

  // Burst extents
  // Descriptor n owns edges in [S - Q, S + D - Q) with S = 256*(Cn - C) +
  // 16*start. An entry is dropped once Cn is 128 clocks old, before its 8-bit
  // clock can wrap, since such a burst has ended before any edge. Bounds
  // and the edge times of stage 1 both carry the strobe fraction, and the
  // bounds are clamped to 10 bits, which cannot change a comparison with an
  // edge between -271 and 240. A step of dsc_time leaves one record with
  // stale extents, inside the blanking that every step brings.
  logic signed [9:0]  from_offset;
  logic signed [15:0] until_offset [4];
  logic signed [9:0]  next_from [LIST];
  logic signed [9:0]  next_until [LIST];
  logic signed [9:0]  owned_from [LIST];
  logic signed [9:0]  owned_until [LIST];

  // Offsets from a burst's start, set by the settings alone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      from_offset <= '0;
      for (int c = 0; c < 4; c++) begin
        until_offset[c] <= '0;
      end
    end else begin
      from_offset <= signed'({6'd0, strobe_fraction} - {2'b00, ck_period[9:2]});
      for (int c = 0; c < 4; c++) begin
        until_offset[c] <= signed'(({6'd0, ck_period} << c) + {12'd0, strobe_fraction} - {8'd0, ck_period[9:2]});
      end
    end
  end

  // Offsets for the next record, C + 1, common to all entries
  logic [15:0] from_base;
  logic [15:0] until_base [4];

  assign from_base = {~record_time, 8'd0} + {{6{from_offset[9]}}, from_offset};

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      until_base[c] = {~record_time, 8'd0} + until_offset[c];
    end
  end

  for (genvar n = 0; n < LIST; n++) begin : g_extent
    entry_t      entry;
    logic [7:0]  distance;
    logic [15:0] start_time;
    logic [15:0] from_time;
    logic [15:0] until_time;

    assign entry = next_list[n];

    // Cn - (C + 1)
    assign distance = entry.clock + ~record_time;
    assign start_time = {entry.start_clock, entry.start_sample, 4'b0000};
    assign from_time = start_time + from_base;
    assign until_time = start_time + until_base[entry.code];
    assign next_from[n] = clamp(signed'(from_time));
    assign next_until[n] = clamp(signed'(until_time));

    logic flushed;
    logic counts;

    // Entries 0 and 1 may be arriving ones, the older entries never are
    if (n < 2) begin : g_arriving
      assign flushed = delayed_flush[DELAY-1] & ({1'b0, arriving_count} <= 3'(n));
    end else begin : g_kept
      assign flushed = delayed_flush[DELAY-1];
    end

    // Entries up to 127 clocks old count, and so do entries up to 31 clocks
    // ahead, which a backward step of dsc_time leaves for a few blanked
    // records. No step carries an entry from one side to the other.
    assign counts = (distance[7] & (distance[6:0] != 7'd0)) | (distance[7:5] == 3'd0);
    assign stored[n] = {entry.clock, entry.start_clock, entry.start_sample, entry.code, entry.write,
                        entry.valid & ~flushed & counts};
  end

  always_ff @(posedge descriptor_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < LIST; n++) begin
        list[n] <= '0;
      end
    end else begin
      for (int n = 0; n < LIST; n++) begin
        list[n] <= stored[n];
      end
    end
  end

  // The extents and their offsets are formed afresh in every cycle. After the
  // lane's clock has stopped they are right again two cycles after it starts,
  // inside the blanking of the enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < LIST; n++) begin
        owned_from[n] <= '0;
        owned_until[n] <= '0;
      end
    end else begin
      for (int n = 0; n < LIST; n++) begin
        owned_from[n] <= next_from[n];
        owned_until[n] <= next_until[n];
      end
    end
  end

  // Entry bits that stage 1 needs
  logic [LIST-1:0] list_valid;
  logic [LIST-1:0] list_write;

  for (genvar n = 0; n < LIST; n++) begin : g_fields
    // verilator lint_off UNUSEDSIGNAL
    entry_t entry;
    // verilator lint_on UNUSEDSIGNAL

    assign entry = list[n];
    assign list_valid[n] = entry.valid;
    assign list_write[n] = entry.write;
  end

  // Strobe edges
  // An edge lies at e = 16*sample - fraction - strobe fraction, less 256 for a
  // carried slot 0. Ownership and windows use e plus the strobe fraction.
  logic signed [9:0] edge_time [ENGINES];
  logic signed [9:0] edge_raw [ENGINES];
  logic [ENGINES-1:0] edge_active;
  logic [ENGINES-1:0] edge_owned;
  logic [ENGINES-1:0] edge_write;

  for (genvar k = 0; k < ENGINES; k++) begin : g_edge
    logic [7:0] slot;
    logic [9:0] carry_back;
    logic [LIST-1:0] owns;

    assign slot = strobe_record[8*k +: 8];
    assign edge_active[k] = (strobe_record[25:24] > 2'(k)) & strobe_record[29+k];

    if (k == 0) begin : g_carried
      assign carry_back = strobe_record[27] ? 10'd256 : 10'd0;
    end else begin : g_own
      assign carry_back = 10'd0;
    end

    assign edge_raw[k] = signed'({2'b00, slot[7:4], 4'b0000} - {6'd0, slot[3:0]} - carry_back);
    assign edge_time[k] = edge_raw[k] - signed'({6'd0, strobe_fraction});

    for (genvar n = 0; n < LIST; n++) begin : g_owns
      assign owns[n] = list_valid[n] & (owned_from[n] <= edge_raw[k]) & (edge_raw[k] < owned_until[n]);
    end

    // Oldest owner wins
    always_comb begin
      edge_owned[k] = 1'b0;
      edge_write[k] = 1'b0;
      for (int n = 0; n < LIST; n++) begin
        if (owns[n]) begin
          edge_owned[k] = 1'b1;
          edge_write[k] = list_write[n];
        end
      end
    end
  end

  // Data transitions and named events
  logic [LAST:FIRST] dq_changes;
  logic [LAST:FIRST] dm_changes;
  logic [3:0] event_sample [RECORDS][EVENTS];
  logic [8:0] event_lines [RECORDS][EVENTS];
  logic       event_named [RECORDS][EVENTS];

  for (genvar p = FIRST; p <= LAST; p++) begin : g_changes
    assign dq_changes[p] = data_records[96*(p/16) + p%16];
    assign dm_changes[p] = data_records[96*(p/16) + 16 + p%16];
  end

  for (genvar r = 0; r < RECORDS; r++) begin : g_record
    logic [8:0] word [EVENTS+1];

    assign word[0] = data_records[96*r + 32 +: 9];

    for (genvar i = 0; i < EVENTS; i++) begin : g_event
      assign word[i+1] = data_records[96*r + 41 + 13*i + 4 +: 9];
      assign event_sample[r][i] = data_records[96*r + 41 + 13*i +: 4];
      assign event_lines[r][i] = word[i+1] ^ word[i];
      assign event_named[r][i] = data_records[96*r + 93 +: 3] > 3'(i);
    end
  end

  // Windows
  // A transition at position p is inside (e - setup, e + hold) when
  // p > (e - setup + 520) >> 4 and p <= (e + hold + 519) >> 4, both sums
  // between 105 and 888. The fraction and the settings give the low bits, and
  // the sample and carry only add to bits [9:4]. Both directions are formed
  // while ownership settles.
  logic [9:0] write_low_offset;
  logic [9:0] write_high_offset;
  logic [9:0] read_low_offset;
  logic [9:0] read_high_offset;
  logic [LAST:FIRST] violating [ENGINES];

  assign write_low_offset = 10'd520 - {{2{write_setup[7]}}, write_setup} - {6'd0, strobe_fraction};
  assign write_high_offset = 10'd519 + {{2{write_hold[7]}}, write_hold} - {6'd0, strobe_fraction};
  assign read_low_offset = 10'd520 - {{2{read_setup[7]}}, read_setup} - {6'd0, strobe_fraction};
  assign read_high_offset = 10'd519 + {{2{read_hold[7]}}, read_hold} - {6'd0, strobe_fraction};

  // Positions above a bound, decoded in two 3-bit halves
  function automatic logic [LAST:FIRST] above(input logic [5:0] bound);
    logic [7:0] upper_greater;
    logic [7:0] upper_equal;
    logic [7:0] lower_greater;
    logic [LAST:FIRST] result;
    for (int i = 0; i < 8; i++) begin
      upper_greater[i] = 3'(i) > bound[5:3];
      upper_equal[i] = 3'(i) == bound[5:3];
      lower_greater[i] = 3'(i) > bound[2:0];
    end
    for (int p = FIRST; p <= LAST; p++) begin
      result[p] = upper_greater[p/8] | (upper_equal[p/8] & lower_greater[p%8]);
    end
    return result;
  endfunction

  for (genvar k = 0; k < ENGINES; k++) begin : g_window
    logic [5:0] clock_step;
    logic [5:0] write_low_fine;
    logic [5:0] write_high_fine;
    logic [5:0] read_low_fine;
    logic [5:0] read_high_fine;
    logic [5:0] write_low;
    logic [5:0] write_high;
    logic [5:0] read_low;
    logic [5:0] read_high;
    logic [LAST:FIRST] write_window;
    logic [LAST:FIRST] read_window;

    if (k == 0) begin : g_carried
      assign clock_step = strobe_record[27] ? 6'd16 : 6'd0;
    end else begin : g_own
      assign clock_step = 6'd0;
    end

    assign write_low_fine = 6'((write_low_offset - {6'd0, strobe_record[8*k +: 4]}) >> 4);
    assign write_high_fine = 6'((write_high_offset - {6'd0, strobe_record[8*k +: 4]}) >> 4);
    assign read_low_fine = 6'((read_low_offset - {6'd0, strobe_record[8*k +: 4]}) >> 4);
    assign read_high_fine = 6'((read_high_offset - {6'd0, strobe_record[8*k +: 4]}) >> 4);
    assign write_low = write_low_fine + {2'b00, strobe_record[8*k+4 +: 4]} - clock_step;
    assign write_high = write_high_fine + {2'b00, strobe_record[8*k+4 +: 4]} - clock_step;
    assign read_low = read_low_fine + {2'b00, strobe_record[8*k+4 +: 4]} - clock_step;
    assign read_high = read_high_fine + {2'b00, strobe_record[8*k+4 +: 4]} - clock_step;

    // Both windows are decoded before the late ownership picks one
    assign write_window = above(write_low) & ~above(write_high) & (dq_changes | dm_changes);
    assign read_window = above(read_low) & ~above(read_high) & dq_changes;

    assign violating[k] = !(edge_active[k] && edge_owned[k]) ? '0 : edge_write[k] ? write_window : read_window;
  end

  // Stage 1 registers
  logic               stage1_active;
  logic               stage1_unresolved;
  logic signed [9:0]  stage1_edge_time [ENGINES];
  logic [ENGINES-1:0] stage1_checked;
  logic [ENGINES-1:0] stage1_write;
  logic [LAST:FIRST]  stage1_violating [ENGINES];
  logic [3:0]         stage1_event_sample [RECORDS][EVENTS];
  logic [8:0]         stage1_event_lines [RECORDS][EVENTS];
  logic               stage1_event_named [RECORDS][EVENTS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_active <= 1'b0;
      stage1_unresolved <= 1'b0;
      stage1_checked <= '0;
      stage1_write <= '0;
      for (int k = 0; k < ENGINES; k++) begin
        stage1_edge_time[k] <= '0;
        stage1_violating[k] <= '0;
      end
      for (int r = 0; r < RECORDS; r++) begin
        for (int i = 0; i < EVENTS; i++) begin
          stage1_event_sample[r][i] <= '0;
          stage1_event_lines[r][i] <= '0;
          stage1_event_named[r][i] <= 1'b0;
        end
      end
    end else begin
      stage1_active <= record_valid;
      stage1_unresolved <= strobe_record[28];
      stage1_checked <= edge_active & edge_owned;
      stage1_write <= edge_write;
      for (int k = 0; k < ENGINES; k++) begin
        stage1_edge_time[k] <= edge_time[k];
        stage1_violating[k] <= violating[k];
      end
      for (int r = 0; r < RECORDS; r++) begin
        for (int i = 0; i < EVENTS; i++) begin
          stage1_event_sample[r][i] <= event_sample[r][i];
          stage1_event_lines[r][i] <= event_lines[r][i];
          stage1_event_named[r][i] <= event_named[r][i];
        end
      end
    end
  end

  // Earliest violating transition
  // The earliest transition is found within each record, and the earliest
  // record that has one wins.
  function automatic logic [15:0] lowest_one(input logic [15:0] bits);
    logic [15:0] below;
    below = bits << 1;
    below = below | (below << 1);
    below = below | (below << 2);
    below = below | (below << 4);
    below = below | (below << 8);
    return bits & ~below;
  endfunction

  logic [15:0] record_violating [RECORDS][ENGINES];
  logic [15:0] record_any [RECORDS];
  logic [15:0] record_first [RECORDS];
  logic [RECORDS-1:0] record_has;
  logic [RECORDS-1:0] record_chosen;
  logic [3:0] record_sample [RECORDS];
  logic [ENGINES-1:0] record_hits [RECORDS];
  logic [ENGINES-1:0] edge_violates;
  logic [5:0] earliest_position;
  logic [ENGINES-1:0] earliest_hits;

  for (genvar r = 0; r < RECORDS; r++) begin : g_group
    for (genvar k = 0; k < ENGINES; k++) begin : g_edge
      for (genvar j = 0; j < 16; j++) begin : g_sample
        if (16*r + j >= FIRST && 16*r + j <= LAST) begin : g_reach
          assign record_violating[r][k][j] = stage1_violating[k][16*r + j];
        end else begin : g_beyond
          assign record_violating[r][k][j] = 1'b0;
        end
      end

      assign record_hits[r][k] = |(record_first[r] & record_violating[r][k]);
    end

    assign record_any[r] = record_violating[r][0] | record_violating[r][1] | record_violating[r][2];
    assign record_first[r] = lowest_one(record_any[r]);
    assign record_has[r] = |record_any[r];

    always_comb begin
      record_sample[r] = 4'd0;
      for (int j = 0; j < 16; j++) begin
        record_sample[r] = record_sample[r] | (record_first[r][j] ? 4'(j) : 4'd0);
      end
    end
  end

  assign record_chosen[0] = record_has[0];
  assign record_chosen[1] = record_has[1] & ~record_has[0];
  assign record_chosen[2] = record_has[2] & ~|record_has[1:0];
  assign record_chosen[3] = record_has[3] & ~|record_has[2:0];

  always_comb begin
    earliest_position = 6'd0;
    earliest_hits = '0;
    for (int r = 0; r < RECORDS; r++) begin
      earliest_position = earliest_position | (record_chosen[r] ? {2'(r), record_sample[r]} : 6'd0);
      earliest_hits = earliest_hits | (record_chosen[r] ? record_hits[r] : '0);
    end
  end

  for (genvar k = 0; k < ENGINES; k++) begin : g_violates
    assign edge_violates[k] = |stage1_violating[k];
  end

  // Lines of a named event
  logic [8:0] earliest_lines;
  logic       earliest_named;
  logic       event_hit [RECORDS][EVENTS];

  for (genvar r = 0; r < RECORDS; r++) begin : g_lookup
    for (genvar i = 0; i < EVENTS; i++) begin : g_event
      assign event_hit[r][i] = record_chosen[r] & stage1_event_named[r][i] & record_first[r][stage1_event_sample[r][i]];
    end
  end

  always_comb begin
    earliest_lines = 9'd0;
    earliest_named = 1'b0;
    for (int r = 0; r < RECORDS; r++) begin
      for (int i = 0; i < EVENTS; i++) begin
        earliest_lines = earliest_lines | ({9{event_hit[r][i]}} & stage1_event_lines[r][i]);
        earliest_named = earliest_named | event_hit[r][i];
      end
    end
  end

  // Stage 2 registers
  logic               stage2_active;
  logic               stage2_unresolved;
  logic signed [9:0]  stage2_edge_time [ENGINES];
  logic [ENGINES-1:0] stage2_checked;
  logic [ENGINES-1:0] stage2_write;
  logic [ENGINES-1:0] stage2_violates;
  logic [ENGINES-1:0] stage2_hits;
  logic [5:0]         stage2_position;
  logic [8:0]         stage2_lines;
  logic               stage2_named;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_active <= 1'b0;
      stage2_unresolved <= 1'b0;
      stage2_checked <= '0;
      stage2_write <= '0;
      stage2_violates <= '0;
      stage2_hits <= '0;
      stage2_position <= '0;
      stage2_lines <= '0;
      stage2_named <= 1'b0;
      for (int k = 0; k < ENGINES; k++) begin
        stage2_edge_time[k] <= '0;
      end
    end else begin
      stage2_active <= stage1_active;
      stage2_unresolved <= stage1_unresolved;
      stage2_checked <= stage1_checked;
      stage2_write <= stage1_write;
      stage2_violates <= edge_violates;
      stage2_hits <= earliest_hits;
      stage2_position <= earliest_position;
      stage2_lines <= earliest_lines;
      stage2_named <= earliest_named;
      for (int k = 0; k < ENGINES; k++) begin
        stage2_edge_time[k] <= stage1_edge_time[k];
      end
    end
  end

  // Blanking after reset and lane enable, counted in cycles
  logic       enable_previous;
  logic [5:0] blank_remaining;
  logic [5:0] next_remaining;
  logic       next_blank;

  always_comb begin
    if (lane_enable && !enable_previous) begin
      next_blank = 1'b1;
      next_remaining = BLANK_REMAINING;
    end else if (blank_remaining != 6'd0) begin
      next_blank = 1'b1;
      next_remaining = blank_remaining - 6'd1;
    end else begin
      next_blank = 1'b0;
      next_remaining = 6'd0;
    end
  end

  // Blanking after a deskew apply, counted in records
  // The range runs from the record that enters stage 1 after the apply to
  // the record of the sample time + 15 at the apply. A step of dsc_time that
  // keeps its parity makes two read cycles in a row, which drops one
  // buffered word of each queue, so it extends the range to the record of
  // the sample time + 11 at the step. An open range only grows, and it
  // closes when the record entering stage 1 lies beyond its end. Each record
  // takes its flag at stage 1, since a step repeats or skips records and the
  // lane's clock may have stopped with older records in the stages.
  logic [7:0] range_last;
  logic [7:0] apply_last;
  logic [7:0] step_last;
  logic [7:0] extended_last;
  logic [7:0] growth;
  logic [7:0] entry_distance;
  logic       parity_step;
  logic       extend;
  logic       entry_blank;

  // Both ends are summed from the sample time of the cycle before, which is
  // one less in every cycle outside reset, since smp_time_i leaves too little
  // of the cycle for the sums, the growth and the compare behind them.
  assign apply_last = previous_sample_time + 8'd16;
  assign step_last = previous_sample_time + 8'd12;
  assign parity_step = dsc_time[0] == delayed_clock[0][0];
  assign extended_last = dsc_blank ? apply_last : step_last;
  assign growth = extended_last - range_last;
  assign extend = ~blank_open | (growth < 8'd128);

  assign entry_distance = record_time - range_last;
  assign entry_blank = blank_open & ((entry_distance == 8'd0) | entry_distance[7]);

  always_ff @(posedge descriptor_clk or negedge rst_n) begin
    if (!rst_n) begin
      blank_open <= 1'b0;
      range_last <= '0;
    end else begin
      if (dsc_blank) begin
        blank_open <= 1'b1;
      end else if (!entry_blank) begin
        blank_open <= 1'b0;
      end
      if ((dsc_blank | (blank_open & parity_step)) & extend) begin
        range_last <= extended_last;
      end
    end
  end

  logic stage1_blank;
  logic stage2_blank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_blank <= 1'b0;
      stage2_blank <= 1'b0;
    end else begin
      stage1_blank <= entry_blank;
      stage2_blank <= stage1_blank;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_previous <= 1'b0;
      blank_remaining <= BLANK_REMAINING;
      vio_blank <= 1'b1;
    end else begin
      enable_previous <= lane_enable;
      blank_remaining <= next_remaining;
      vio_blank <= next_blank | stage2_blank;
    end
  end

  // Selection
  logic       report;
  logic       found;
  logic [1:0] selected;

  assign report = stage2_active & lane_enable & ~next_blank & ~stage2_blank;
  assign found = report & (|stage2_hits);

  assign selected = stage2_hits[0] ? 2'd0 : stage2_hits[1] ? 2'd1 : 2'd2;

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vio_record <= 1'b0;
      vio_valid <= 1'b0;
      vio_unresolved <= 1'b0;
      vio_checked <= '0;
      vio_edges <= '0;
      vio_write <= 1'b0;
      vio_offset <= '0;
      vio_edge <= '0;
      vio_lines <= '0;
      vio_lines_known <= 1'b0;
    end else begin
      vio_record <= report;
      vio_valid <= found;
      vio_unresolved <= report & stage2_unresolved;
      vio_checked <= report ? count_ones(stage2_checked) : 2'd0;
      vio_edges <= report ? count_ones(stage2_violates) : 2'd0;
      vio_write <= found & stage2_write[selected];
      vio_offset <= found ? {stage2_position - 6'd33, 4'b1000} : 10'd0;
      vio_edge <= found ? stage2_edge_time[selected] : 10'd0;
      vio_lines <= found ? stage2_lines & {stage2_write[selected], 8'hff} : 9'd0;
      vio_lines_known <= found & stage2_named;
    end
  end

endmodule
