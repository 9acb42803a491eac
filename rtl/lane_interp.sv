// Interpolator of one engine. A crossing between samples s(j-1) and s(j) lies
// floor(16*a/b) fine units before sample j, where a is how far s(j) has passed
// the interpolation level and b is the step from s(j-1) to s(j). A restoring
// divider finds one quotient bit per stage, so the fraction leaves its register
// four cycles after the operands arrive. A negative a gives 0, and a >= b
// (a slow edge already past the level at s(j-1)) gives 15.
module lane_interp (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic       rising,
  input  logic [7:0] sample,
  input  logic [7:0] previous,
  input  logic [7:0] level,
  output logic [3:0] fraction
);

  // Stage 1: operands, range and first quotient bit
  logic signed [8:0] distance;
  logic signed [8:0] step;
  logic              negative;
  logic              saturate;
  logic [8:0]        first_doubled;
  logic              first_fits;

  always_comb begin
    if (rising) begin
      distance = $signed({1'b0, sample}) - $signed({1'b0, level});
      step = $signed({1'b0, sample}) - $signed({1'b0, previous});
    end else begin
      distance = $signed({1'b0, level}) - $signed({1'b0, sample});
      step = $signed({1'b0, previous}) - $signed({1'b0, sample});
    end
    negative = distance < 0;
    saturate = !negative && !(distance < step);
    first_doubled = {distance[7:0], 1'b0};
    first_fits = first_doubled >= {1'b0, step[7:0]};
  end

  // Remainder, divisor and quotient after stages 1 to 3
  logic [3:1][7:0] remainder;
  logic [3:1][7:0] divisor;
  logic [3:1][3:0] quotient;
  logic [3:1]      negative_stage;
  logic [3:1]      saturate_stage;
  logic [3:1]      enable_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder[1] <= '0;
      divisor[1] <= '0;
      quotient[1] <= '0;
      negative_stage[1] <= 1'b0;
      saturate_stage[1] <= 1'b0;
      enable_stage[1] <= 1'b0;
    end else begin
      remainder[1] <= first_fits ? first_doubled[7:0] - step[7:0] : first_doubled[7:0];
      divisor[1] <= step[7:0];
      quotient[1] <= {first_fits, 3'b000};
      negative_stage[1] <= negative;
      saturate_stage[1] <= saturate;
      enable_stage[1] <= enable;
    end
  end

  // Stages 2 to 4: one restoring step each
  // The remainder stays below the divisor, so its doubled value less the
  // divisor fits in 8 bits whenever the step is taken.
  logic [4:2][8:0] doubled;
  logic [4:2]      fits;

  always_comb begin
    for (int stage = 2; stage <= 4; stage++) begin
      doubled[stage] = {remainder[stage - 1], 1'b0};
      fits[stage] = doubled[stage] >= {1'b0, divisor[stage - 1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 2; stage <= 3; stage++) begin
        remainder[stage] <= '0;
        divisor[stage] <= '0;
        quotient[stage] <= '0;
        negative_stage[stage] <= 1'b0;
        saturate_stage[stage] <= 1'b0;
        enable_stage[stage] <= 1'b0;
      end
    end else begin
      for (int stage = 2; stage <= 3; stage++) begin
        remainder[stage] <= fits[stage] ? doubled[stage][7:0] - divisor[stage - 1] : doubled[stage][7:0];
        divisor[stage] <= divisor[stage - 1];
        quotient[stage] <= quotient[stage - 1] | (4'(fits[stage]) << (4 - stage));
        negative_stage[stage] <= negative_stage[stage - 1];
        saturate_stage[stage] <= saturate_stage[stage - 1];
        enable_stage[stage] <= enable_stage[stage - 1];
      end
    end
  end

  // Stage 4: last bit and range
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction <= '0;
    end else if (!enable_stage[3] || negative_stage[3]) begin
      fraction <= '0;
    end else if (saturate_stage[3]) begin
      fraction <= 4'd15;
    end else begin
      fraction <= {quotient[3][3:1], fits[4]};
    end
  end

endmodule
