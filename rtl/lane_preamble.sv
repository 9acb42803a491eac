// Burst train state of the strobe, one bit per sample. The run of consecutive
// low samples carries across words and is held by samples between the
// thresholds. A rising crossing starts a train if none is active and the run
// before it is at least preamble_length, all crossings of one word being judged
// with the value of one clock. The fourth consecutive sample between the
// thresholds means a tri-stated strobe and ends the train.
module lane_preamble (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic [15:0] low,
  input  logic [15:0] high,
  input  logic [15:0] rising,
  input  logic [5:0]  preamble_length,
  output logic [15:0] train
);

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

  // Stage 1: low runs and tri-state ends
  // held_run is the run of low samples that a rising crossing after the last
  // sample would be judged by, held through samples between the thresholds.
  // It saturates at 64, above the largest preamble_length. tail_low says that
  // the last sample was low, so that the run goes on into the next word.
  logic [6:0]  held_run;
  logic        tail_low;
  logic [2:0]  middle_history;
  logic [15:0] middle;
  logic [18:0] middle_window;
  logic [15:0] tristate;

  always_comb begin
    middle = ~low & ~high;
    middle_window = {middle, middle_history};
    for (int j = 0; j < 16; j++) begin
      tristate[j] = &middle_window[j +: 4];
    end
  end

  // Last sample at or before q that is not low, found as a parallel prefix
  logic [15:0]      break_found;
  logic [15:0][3:0] break_position;

  always_comb begin
    break_found = ~low;
    for (int j = 0; j < 16; j++) begin
      break_position[j] = 4'(j);
    end
    for (int distance = 1; distance < 16; distance = distance * 2) begin
      for (int j = 15; j >= distance; j--) begin
        break_position[j] = break_found[j] ? break_position[j] : break_position[j - distance];
        break_found[j] = break_found[j] | break_found[j - distance];
      end
    end
  end

  // Run after each low sample, and whether it reaches preamble_length. Sample
  // 15 arms nothing within the word.
  logic [6:0]       run_before;
  logic [14:0]      qualified;
  logic [15:0][4:0] run_end;
  logic             zero_length;
  logic             armed_start;

  always_comb begin
    run_before = tail_low ? held_run : 7'd0;
    for (int q = 0; q < 15; q++) begin
      if (break_found[q]) begin
        qualified[q] = low[q] && (6'(q) - 6'(break_position[q]) >= preamble_length);
      end else begin
        qualified[q] = 8'(run_before) + 8'(q + 1) >= 8'(preamble_length);
      end
    end
    for (int q = 0; q < 16; q++) begin
      if (break_found[q]) begin
        run_end[q] = {1'b0, 4'(q) - break_position[q]};
      end else begin
        run_end[q] = 5'b10000;
      end
    end
    zero_length = preamble_length == 6'd0;
    armed_start = held_run >= 7'(preamble_length);
  end

  // Run held after the word. The last sample that is not between the
  // thresholds decides it: zero for a high sample, the run ending there for a
  // low one. Bit 4 of run_end marks a run that began in an earlier word, whose
  // length is then the carried run plus the leading low samples.
  logic [15:0]      run_forced;
  logic [15:0][4:0] run_value;
  logic             leading_exact;
  logic [4:0]       leading_low;
  logic [7:0]       continued_run;
  logic [6:0]       next_held_run;

  always_comb begin
    run_forced = low | high;
    for (int j = 0; j < 16; j++) begin
      run_value[j] = low[j] ? run_end[j] : 5'd0;
    end
    for (int distance = 1; distance < 16; distance = distance * 2) begin
      for (int j = 15; j >= distance; j--) begin
        run_value[j] = run_forced[j] ? run_value[j] : run_value[j - distance];
        run_forced[j] = run_forced[j] | run_forced[j - distance];
      end
    end

    leading_low = '0;
    for (int count = 1; count <= 16; count++) begin
      if (count == 16) begin
        leading_exact = !break_found[15];
      end else begin
        leading_exact = !break_found[count - 1] && break_found[count];
      end
      leading_low = leading_low | ({5{leading_exact}} & 5'(count));
    end
    continued_run = 8'(run_before) + 8'(leading_low);

    if (!run_forced[15]) begin
      next_held_run = held_run;
    end else if (!run_value[15][4]) begin
      next_held_run = 7'(run_value[15][3:0]);
    end else if (continued_run >= 8'd64) begin
      next_held_run = 7'd64;
    end else begin
      next_held_run = continued_run[6:0];
    end
  end

  // With a preamble_length of zero every rising crossing may start a train
  logic [14:0] qualified_stage;
  logic [14:0] disarm_stage;
  logic        armed_stage;
  logic [15:0] tristate_stage;
  logic [15:0] rising_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_run <= '0;
      tail_low <= 1'b0;
      middle_history <= '0;
      qualified_stage <= '0;
      disarm_stage <= '0;
      armed_stage <= 1'b0;
      tristate_stage <= '0;
      rising_stage <= '0;
    end else if (valid) begin
      held_run <= next_held_run;
      tail_low <= low[15];
      middle_history <= middle[15:13];
      qualified_stage <= qualified | {15{zero_length}};
      disarm_stage <= (high[14:0] | (low[14:0] & ~qualified)) & ~{15{zero_length}};
      armed_stage <= armed_start;
      tristate_stage <= tristate;
      rising_stage <= rising;
    end else begin
      qualified_stage <= '0;
      disarm_stage <= '0;
      armed_stage <= 1'b0;
      tristate_stage <= '0;
      rising_stage <= '0;
    end
  end

  // Stage 2: armed start and train
  // Bit j of armed_before is the state after sample j - 1, the one that a
  // rising crossing at sample j is judged by.
  logic        active;
  logic [15:0] armed_before;
  logic [15:0] start;
  logic [15:0] active_after;

  always_comb begin
    armed_before = hold_prefix({qualified_stage, 1'b0}, {disarm_stage, 1'b0}, armed_stage);
    start = rising_stage & armed_before;
    active_after = hold_prefix(start, tristate_stage, active);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      train <= '0;
    end else begin
      active <= active_after[15];
      train <= active_after;
    end
  end

endmodule
