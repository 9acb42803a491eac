// Burst train state of the strobe, one bit per sample. A run of at least
// preamble_length consecutive low samples arms the start, and a rising crossing
// starts a train if none is active. Samples between the thresholds leave the
// start as it is, so samples on the strobe's own rise do not cancel it, while a
// high sample or a low sample of a shorter new run disarms it. The fourth
// consecutive sample between the thresholds means a tri-stated strobe and ends
// the train.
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
  logic [5:0]  low_run;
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

  logic [15:0] qualified;
  logic [5:0]  next_low_run;

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      if (break_found[q]) begin
        qualified[q] = low[q] && (6'(q) - 6'(break_position[q]) >= preamble_length);
      end else begin
        qualified[q] = 7'(low_run) + 7'(q + 1) >= 7'(preamble_length);
      end
    end
    if (break_found[15]) begin
      next_low_run = 6'd15 - 6'(break_position[15]);
    end else if (low_run >= 6'd47) begin
      next_low_run = 6'd63;
    end else begin
      next_low_run = low_run + 6'd16;
    end
  end

  logic [15:0] qualified_stage;
  logic [15:0] disarm_stage;
  logic [15:0] tristate_stage;
  logic [15:0] rising_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_run <= '0;
      middle_history <= '0;
      qualified_stage <= '0;
      disarm_stage <= '0;
      tristate_stage <= '0;
      rising_stage <= '0;
    end else if (valid) begin
      low_run <= next_low_run;
      middle_history <= middle[15:13];
      qualified_stage <= qualified;
      disarm_stage <= high | (low & ~qualified);
      tristate_stage <= tristate;
      rising_stage <= rising;
    end else begin
      qualified_stage <= '0;
      disarm_stage <= '0;
      tristate_stage <= '0;
      rising_stage <= '0;
    end
  end

  // Stage 2: armed start and train
  logic        armed;
  logic        active;
  logic [15:0] armed_after;
  logic [15:0] armed_before;
  logic [15:0] start;
  logic [15:0] active_after;

  always_comb begin
    armed_after = hold_prefix(qualified_stage, disarm_stage, armed);
    armed_before = {armed_after[14:0], armed} | {16{preamble_length == 6'd0}};
    start = rising_stage & armed_before;
    active_after = hold_prefix(start, tristate_stage, active);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      active <= 1'b0;
      train <= '0;
    end else begin
      armed <= armed_after[15];
      active <= active_after[15];
      train <= active_after;
    end
  end

endmodule
