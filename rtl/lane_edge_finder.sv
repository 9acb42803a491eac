// Strobe path of one lane, from the input word to the strobe record. The word is
// first aligned to the strobe's corrected clock by the whole-sample deskew, then
// the hysteresis level of every sample is found as a parallel prefix, and the
// crossings are dealt to the engines in time order, engine 0 taking a crossing
// carried from the previous clock first. Each engine's lane_interp adds the
// fraction and lane_preamble the in-train bits, so the record of corrected clock
// C leaves its register 7 cycles after word C + dc + 1 is at samples.
module lane_edge_finder #(
  parameter int ENGINES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] samples,
  input  logic         samples_valid,
  input  logic [7:0]   samples_time,
  input  logic [7:0]   threshold_high,
  input  logic [7:0]   threshold_low,
  input  logic [5:0]   preamble_length,
  input  logic [8:0]   deskew_samples,
  output logic         record_write,
  output logic [7:0]   record_time,
  output logic [31:0]  record
);

  localparam int COUNT_BITS = ENGINES + 2;

  // Set and reset flags as a parallel prefix: bit j of the result is the state
  // after sample j. Reset wins over set on one sample. Each pass runs from the
  // top bit down, so j - distance still holds the previous pass's value.
  function automatic logic [15:0] hold_prefix(
    input logic [15:0] set,
    input logic [15:0] reset,
    input logic        state
  );
    logic [15:0] forced;
    logic [15:0] value;
    logic [15:0] result;
    forced = set | reset;
    value = set & ~reset;
    for (int distance = 1; distance < 16; distance = distance * 2) begin
      for (int j = 15; j >= distance; j--) begin
        value[j] = forced[j] ? value[j] : value[j - distance];
        forced[j] = forced[j] | forced[j - distance];
      end
    end
    for (int j = 0; j < 16; j++) begin
      result[j] = forced[j] ? value[j] : state;
    end
    return result;
  endfunction

  // Running count of set bits as a parallel prefix. Entry j is a thermometer
  // code: bit m is set when at least m + 1 of bits 0 to j are set.
  function automatic logic [15:0][COUNT_BITS-1:0] count_prefix(
    input logic [15:0] bits
  );
    logic [15:0][COUNT_BITS-1:0] count;
    logic [COUNT_BITS-1:0]       earlier;
    logic [COUNT_BITS-1:0]       later;
    for (int j = 0; j < 16; j++) begin
      count[j] = COUNT_BITS'(bits[j]);
    end
    for (int distance = 1; distance < 16; distance = distance * 2) begin
      for (int j = 15; j >= distance; j--) begin
        earlier = count[j - distance];
        later = count[j];
        for (int m = 0; m < COUNT_BITS; m++) begin
          count[j][m] = earlier[m] | later[m];
          for (int i = 0; i < m; i++) begin
            count[j][m] = count[j][m] | (earlier[i] & later[m - 1 - i]);
          end
        end
      end
    end
    return count;
  endfunction

  assign record_write = 1'b1;

  // Align: corrected word from the previous and the present word. The deskew
  // is copied locally so that the shift and the corrected clock number always
  // come from one value, and to keep its large fanout off the register file.
  logic [8:0]   deskew;
  logic [127:0] previous_word;
  logic         previous_valid;
  logic [7:0]   previous_time;
  logic [3:0]   shift;
  logic [7:0]   offset;
  logic [127:0] shifted;

  assign shift = deskew[3:0];
  assign offset = {{3{deskew[8]}}, deskew[8:4]};
  assign shifted = 128'({samples, previous_word} >> {shift, 3'b000});

  logic [15:0][7:0] word;
  logic             word_valid;
  logic [7:0]       word_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deskew <= '0;
      previous_word <= '0;
      previous_valid <= 1'b0;
      previous_time <= '0;
      word <= '0;
      word_valid <= 1'b0;
      word_time <= '0;
    end else begin
      deskew <= deskew_samples;
      previous_word <= samples;
      previous_valid <= samples_valid;
      previous_time <= samples_time;
      word <= shifted;
      word_valid <= previous_valid && (shift == 4'd0 || samples_valid);
      word_time <= previous_time - offset;
    end
  end

  // Level: hysteresis and crossings
  logic        level_state;
  logic [7:0]  last_sample;
  logic [15:0] above;
  logic [15:0] below;
  logic [15:0] level;
  logic [15:0] level_before;
  logic [15:0] crossing;
  logic [7:0]  mid_level;

  always_comb begin
    mid_level = 8'((9'(threshold_high) + 9'(threshold_low) + 9'd1) >> 1);
    for (int j = 0; j < 16; j++) begin
      above[j] = word[j] >= threshold_high;
      below[j] = word[j] <= threshold_low;
    end
    level = hold_prefix(above, below & ~above, level_state);
    level_before = {level[14:0], level_state};
    crossing = {16{word_valid}} & (level ^ level_before);
  end

  logic [15:0][7:0] select_word;
  logic [7:0]       select_before;
  logic [15:0]      select_crossing;
  logic [15:0]      select_level;
  logic [15:0]      select_low;
  logic [15:0]      select_high;
  logic             select_valid;
  logic [7:0]       select_time;
  logic             select_start_level;
  logic [7:0]       select_mid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_state <= 1'b0;
      last_sample <= '0;
    end else if (word_valid) begin
      level_state <= level[15];
      last_sample <= word[15];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_word <= '0;
      select_before <= '0;
      select_crossing <= '0;
      select_level <= '0;
      select_low <= '0;
      select_high <= '0;
      select_valid <= 1'b0;
      select_time <= '0;
      select_start_level <= 1'b0;
      select_mid <= '0;
    end else begin
      select_word <= word;
      select_before <= last_sample;
      select_crossing <= crossing;
      select_level <= level;
      select_low <= below;
      select_high <= above;
      select_valid <= word_valid;
      select_time <= word_time;
      select_start_level <= level_state;
      select_mid <= mid_level;
    end
  end

  // Select: k-th crossing of the word for each engine
  logic [15:0][COUNT_BITS-1:0] running_count;
  logic [15:0][COUNT_BITS:0]   at_least;
  logic [COUNT_BITS-1:0]       total;
  logic [ENGINES:0][15:0]      own;
  logic [15:0][7:0]            select_previous;

  always_comb begin
    running_count = count_prefix(select_crossing);
    total = running_count[15];
    at_least[0] = (COUNT_BITS + 1)'(1);
    for (int j = 1; j < 16; j++) begin
      at_least[j] = {running_count[j - 1], 1'b1};
    end
    select_previous = {select_word[14:0], select_before};
    for (int i = 0; i <= ENGINES; i++) begin
      for (int j = 0; j < 16; j++) begin
        own[i][j] = select_crossing[j] && at_least[j][i] && !at_least[j][i + 1];
      end
    end
  end

  logic [ENGINES:0][3:0] own_position;
  logic [ENGINES:0][7:0] own_sample;
  logic [ENGINES:0][7:0] own_previous;
  logic [ENGINES:0]      own_rising;

  always_comb begin
    own_position = '0;
    own_sample = '0;
    own_previous = '0;
    own_rising = '0;
    for (int i = 0; i <= ENGINES; i++) begin
      for (int j = 0; j < 16; j++) begin
        own_position[i] = own_position[i] | ({4{own[i][j]}} & 4'(j));
        own_sample[i] = own_sample[i] | ({8{own[i][j]}} & select_word[j]);
        own_previous[i] = own_previous[i] | ({8{own[i][j]}} & select_previous[j]);
        own_rising[i] = own_rising[i] | (own[i][j] & select_level[j]);
      end
    end
  end

  // Slots and carry. A carried crossing takes slot 0 and moves the word's own
  // crossings up by one slot.
  logic                    carry_valid;
  logic [3:0]              carry_position;
  logic [7:0]              carry_sample;
  logic [7:0]              carry_previous;
  logic                    carry_rising;
  logic [7:0]              carry_mid;
  logic [ENGINES-1:0][3:0] slot_position;
  logic [ENGINES-1:0][7:0] slot_sample;
  logic [ENGINES-1:0][7:0] slot_previous;
  logic [ENGINES-1:0]      slot_rising;
  logic [7:0]              slot_mid;
  logic [ENGINES-1:0]      slot_used;
  logic [1:0]              slot_count;
  logic                    carry_next;
  logic [3:0]              carry_next_position;
  logic [7:0]              carry_next_sample;
  logic [7:0]              carry_next_previous;
  logic                    carry_next_rising;
  logic                    unresolved;

  always_comb begin
    slot_count = '0;
    for (int k = 0; k < ENGINES; k++) begin
      if (k == 0) begin
        slot_position[k] = carry_valid ? carry_position : own_position[0];
        slot_sample[k] = carry_valid ? carry_sample : own_sample[0];
        slot_previous[k] = carry_valid ? carry_previous : own_previous[0];
        slot_rising[k] = carry_valid ? carry_rising : own_rising[0];
        slot_used[k] = carry_valid || total[0];
      end else begin
        slot_position[k] = carry_valid ? own_position[k - 1] : own_position[k];
        slot_sample[k] = carry_valid ? own_sample[k - 1] : own_sample[k];
        slot_previous[k] = carry_valid ? own_previous[k - 1] : own_previous[k];
        slot_rising[k] = carry_valid ? own_rising[k - 1] : own_rising[k];
        slot_used[k] = carry_valid ? total[k - 1] : total[k];
      end
      slot_count = slot_count + 2'(slot_used[k]);
    end
    slot_mid = carry_valid ? carry_mid : select_mid;
    carry_next = carry_valid ? total[ENGINES - 1] : total[ENGINES];
    carry_next_position = carry_valid ? own_position[ENGINES - 1] : own_position[ENGINES];
    carry_next_sample = carry_valid ? own_sample[ENGINES - 1] : own_sample[ENGINES];
    carry_next_previous = carry_valid ? own_previous[ENGINES - 1] : own_previous[ENGINES];
    carry_next_rising = carry_valid ? own_rising[ENGINES - 1] : own_rising[ENGINES];
    unresolved = carry_valid ? total[ENGINES] : total[ENGINES + 1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_valid <= 1'b0;
      carry_position <= '0;
      carry_sample <= '0;
      carry_previous <= '0;
      carry_rising <= 1'b0;
      carry_mid <= '0;
    end else begin
      carry_valid <= carry_next;
      carry_position <= carry_next_position;
      carry_sample <= carry_next_sample;
      carry_previous <= carry_next_previous;
      carry_rising <= carry_next_rising;
      carry_mid <= select_mid;
    end
  end

  // Engine operands. The interpolation level comes from the THRESHOLD value
  // that found the crossings, so engine 0 takes the carry's own level when it
  // interpolates a carried crossing.
  logic [ENGINES-1:0][7:0] engine_sample;
  logic [ENGINES-1:0][7:0] engine_previous;
  logic [ENGINES-1:0]      engine_rising;
  logic [7:0]              first_engine_level;
  logic [7:0]              interpolation_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_sample <= '0;
      engine_previous <= '0;
      engine_rising <= '0;
      first_engine_level <= '0;
      interpolation_level <= '0;
    end else begin
      engine_sample <= slot_sample;
      engine_previous <= slot_previous;
      engine_rising <= slot_rising;
      first_engine_level <= slot_mid;
      interpolation_level <= select_mid;
    end
  end

  // Record fields, delayed to meet the fractions four cycles later. Index n is
  // the register at the end of stage n, counting align as stage 0.
  logic [6:2][7:0]              stage_time;
  logic [6:2]                   stage_start_level;
  logic [6:2]                   stage_carried;
  logic [6:2]                   stage_unresolved;
  logic [6:2][1:0]              stage_count;
  logic [6:2][ENGINES-1:0][3:0] stage_position;
  logic [6:2][ENGINES-1:0]      stage_used;
  logic                         carried_out;
  logic [3:0]                   carried_out_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_time <= '0;
      stage_start_level <= '0;
      stage_carried <= '0;
      stage_unresolved <= '0;
      stage_count <= '0;
      stage_position <= '0;
      stage_used <= '0;
      carried_out <= 1'b0;
      carried_out_position <= '0;
    end else begin
      stage_time[2] <= select_time;
      stage_start_level[2] <= select_start_level;
      stage_carried[2] <= carry_valid;
      stage_unresolved[2] <= unresolved;
      stage_count[2] <= slot_count;
      stage_position[2] <= slot_position;
      stage_used[2] <= slot_used;
      for (int stage = 3; stage <= 6; stage++) begin
        stage_time[stage] <= stage_time[stage - 1];
        stage_start_level[stage] <= stage_start_level[stage - 1];
        stage_carried[stage] <= stage_carried[stage - 1];
        stage_unresolved[stage] <= stage_unresolved[stage - 1];
        stage_count[stage] <= stage_count[stage - 1];
        stage_position[stage] <= stage_position[stage - 1];
        stage_used[stage] <= stage_used[stage - 1];
      end
      // The carry registers now hold what the record in stage 3 carries out
      carried_out <= carry_valid;
      carried_out_position <= carry_position;
    end
  end

  // Train state, two cycles behind the select stage
  logic [15:0] train;

  lane_preamble u_preamble (
    .clk             (clk),
    .rst_n           (rst_n),
    .valid           (select_valid),
    .low             (select_low),
    .high            (select_high),
    .rising          (select_crossing & select_level),
    .preamble_length (preamble_length),
    .train           (train)
  );

  // In-train bits. The carried crossing keeps the bit of its own clock.
  logic                    carry_train;
  logic [ENGINES-1:0]      in_train;
  logic [6:4][ENGINES-1:0] stage_in_train;

  always_comb begin
    for (int k = 0; k < ENGINES; k++) begin
      if (k == 0 && stage_carried[3]) begin
        in_train[k] = carry_train;
      end else begin
        in_train[k] = stage_used[3][k] && train[stage_position[3][k]];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_train <= 1'b0;
      stage_in_train <= '0;
    end else begin
      if (carried_out) begin
        carry_train <= train[carried_out_position];
      end
      stage_in_train[4] <= in_train;
      stage_in_train[5] <= stage_in_train[4];
      stage_in_train[6] <= stage_in_train[5];
    end
  end

  // Engines
  logic [ENGINES-1:0][3:0] fraction;

  for (genvar k = 0; k < ENGINES; k++) begin : g_engine
    lane_interp u_interp (
      .clk      (clk),
      .rst_n    (rst_n),
      .enable   (stage_used[2][k]),
      .rising   (engine_rising[k]),
      .sample   (engine_sample[k]),
      .previous (engine_previous[k]),
      .level    (k == 0 ? first_engine_level : interpolation_level),
      .fraction (fraction[k])
    );
  end

  // Record
  assign record_time = stage_time[6];

  always_comb begin
    record = '0;
    for (int k = 0; k < ENGINES; k++) begin
      record[8 * k +: 8] = {stage_position[6][k], fraction[k]};
      record[29 + k] = stage_in_train[6][k];
    end
    record[25:24] = stage_count[6];
    record[26] = stage_start_level[6];
    record[27] = stage_carried[6];
    record[28] = stage_unresolved[6];
  end

endmodule
