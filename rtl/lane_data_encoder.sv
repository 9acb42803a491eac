// Data encoder of a byte lane. Each input word is joined with the one before
// it and shifted by the data group's whole-sample deskew to form the corrected
// clock. The nine-line sample words of that clock are compared with their
// predecessors, and the change masks, start word, first four change events and
// change count are packed into one 96-bit record. The record of corrected
// clock C leaves three cycles after input word C + dc + 1 is at samples.
module lane_data_encoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [143:0] samples,
  input  logic         samples_valid,
  input  logic [7:0]   samples_time,
  input  logic [8:0]   deskew_samples,
  output logic         record_write,
  output logic [7:0]   record_time,
  output logic [95:0]  record
);

  localparam int LINES = 9;
  localparam int SAMPLES = 16;
  localparam int EVENTS = 4;

  // Deskew shift
  // The deskew is registered here because it selects every one of the 144
  // shift multiplexers, and the register file may be placed far away.
  logic [143:0] previous_samples;
  logic         previous_valid;
  logic [8:0]   deskew;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_samples <= '0;
      previous_valid <= 1'b0;
      deskew <= '0;
    end else begin
      previous_samples <= samples;
      previous_valid <= samples_valid;
      deskew <= deskew_samples;
    end
  end

  logic [3:0]         sample_shift;
  logic [7:0]         clock_shift;
  logic [8:0]         corrected_word [SAMPLES];
  logic               corrected_valid;
  logic [7:0]         corrected_time;

  assign sample_shift = deskew[3:0];
  assign clock_shift = {{3{deskew[8]}}, deskew[8:4]};

  always_comb begin
    logic [31:0] joined;
    logic [31:0] shifted;
    for (int j = 0; j < SAMPLES; j++) begin
      corrected_word[j] = '0;
    end
    for (int k = 0; k < LINES; k++) begin
      joined = {samples[16*k +: 16], previous_samples[16*k +: 16]};
      shifted = joined >> sample_shift;
      for (int j = 0; j < SAMPLES; j++) begin
        corrected_word[j][k] = shifted[j];
      end
    end
  end

  assign corrected_valid = previous_valid & (samples_valid | (sample_shift == 4'd0));
  assign corrected_time = samples_time - clock_shift - 8'd1;

  // Change masks
  logic [8:0]  start_word;
  logic [15:0] dq_change;
  logic [15:0] dm_change;

  always_comb begin
    logic [8:0] preceding;
    for (int j = 0; j < SAMPLES; j++) begin
      preceding = (j == 0) ? start_word : corrected_word[j - 1];
      dq_change[j] = corrected_valid & (corrected_word[j][7:0] != preceding[7:0]);
      dm_change[j] = corrected_valid & (corrected_word[j][8] != preceding[8]);
    end
  end

  logic [2:0]  stage_live;
  logic [7:0]  mask_time;
  logic [15:0] mask_dq;
  logic [15:0] mask_dm;
  logic [8:0]  mask_start;
  logic [8:0]  mask_word [SAMPLES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_word <= '0;
      mask_time <= '0;
      mask_dq <= '0;
      mask_dm <= '0;
      mask_start <= '0;
      for (int j = 0; j < SAMPLES; j++) begin
        mask_word[j] <= '0;
      end
    end else begin
      if (corrected_valid) begin
        start_word <= corrected_word[SAMPLES - 1];
      end
      mask_time <= corrected_time;
      mask_dq <= dq_change;
      mask_dm <= dm_change;
      mask_start <= start_word;
      for (int j = 0; j < SAMPLES; j++) begin
        mask_word[j] <= corrected_word[j];
      end
    end
  end

  // Rank of each change among the samples of the clock
  logic [15:0] change;
  logic [15:0] event_select [EVENTS];
  logic [2:0]  change_count;

  assign change = mask_dq | mask_dm;

  always_comb begin
    logic [5:0] seen;
    seen = 6'b000001;
    for (int k = 0; k < EVENTS; k++) begin
      event_select[k] = '0;
    end
    for (int j = 0; j < SAMPLES; j++) begin
      for (int k = 0; k < EVENTS; k++) begin
        event_select[k][j] = change[j] & seen[k] & ~seen[k + 1];
      end
      if (change[j]) begin
        seen = {seen[4:0], 1'b1};
      end
    end
    if (seen[5]) begin
      change_count = 3'd5;
    end else if (seen[4]) begin
      change_count = 3'd4;
    end else if (seen[3]) begin
      change_count = 3'd3;
    end else if (seen[2]) begin
      change_count = 3'd2;
    end else if (seen[1]) begin
      change_count = 3'd1;
    end else begin
      change_count = 3'd0;
    end
  end

  logic [7:0]  rank_time;
  logic [15:0] rank_dq;
  logic [15:0] rank_dm;
  logic [8:0]  rank_start;
  logic [8:0]  rank_word [SAMPLES];
  logic [15:0] rank_select [EVENTS];
  logic [2:0]  rank_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rank_time <= '0;
      rank_dq <= '0;
      rank_dm <= '0;
      rank_start <= '0;
      rank_count <= '0;
      for (int j = 0; j < SAMPLES; j++) begin
        rank_word[j] <= '0;
      end
      for (int k = 0; k < EVENTS; k++) begin
        rank_select[k] <= '0;
      end
    end else begin
      rank_time <= mask_time;
      rank_dq <= mask_dq;
      rank_dm <= mask_dm;
      rank_start <= mask_start;
      rank_count <= change_count;
      for (int j = 0; j < SAMPLES; j++) begin
        rank_word[j] <= mask_word[j];
      end
      for (int k = 0; k < EVENTS; k++) begin
        rank_select[k] <= event_select[k];
      end
    end
  end

  // Named events
  logic [12:0] named_event [EVENTS];

  always_comb begin
    for (int k = 0; k < EVENTS; k++) begin
      named_event[k] = '0;
      for (int j = 0; j < SAMPLES; j++) begin
        named_event[k] = named_event[k] | ({13{rank_select[k][j]}} & {rank_word[j], 4'(j)});
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_live <= '0;
      record_time <= '0;
      record <= '0;
    end else begin
      stage_live <= {stage_live[1:0], 1'b1};
      record_time <= rank_time;
      record <= {rank_count, named_event[3], named_event[2], named_event[1], named_event[0],
                 rank_start, rank_dm, rank_dq};
    end
  end

  assign record_write = stage_live[2];

endmodule
