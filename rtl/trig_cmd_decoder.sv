// Command path: the command group's whole-sample deskew, CK rising edges and
// READ or WRITE decode into burst descriptors. Corrected clock C is formed from
// the words of times C + dc and C + dc + 1 when the second one is in the pin
// registers. Each clock gives one dense descriptor record with the first two
// commands in time order, and a third command is dropped and counted.
module trig_cmd_decoder (
  input  logic         clk,
  input  logic         rst_n,

  // BA0 to BA2, A10 and ODT (channels 43 to 47) are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [191:0] command_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         command_valid,
  input  logic [6:0]   command_time,

  input  logic [8:0]   command_deskew,
  input  logic [3:0]   burst,
  input  logic [9:0]   read_delay,
  input  logic [9:0]   write_delay,

  output logic [31:0]  record,
  output logic [6:0]   record_clock,
  output logic [7:0]   commands_dropped
);

  // Lines used by the decoder, channels 36 to 42
  localparam int LINES = 7;
  localparam int CK     = 0;
  localparam int CKE    = 1;
  localparam int CS0_N  = 2;
  localparam int CS1_N  = 3;
  localparam int RAS_N  = 4;
  localparam int CAS_N  = 5;
  localparam int WE_N   = 6;

  logic [LINES-1:0][15:0] current_word;

  assign current_word = command_word[16*LINES-1:0];

  // Previous word
  logic [LINES-1:0][15:0] previous_word;
  logic                   previous_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_word <= '0;
      previous_valid <= 1'b0;
    end else begin
      previous_word <= current_word;
      previous_valid <= command_valid;
    end
  end

  // Whole-sample deskew shift
  logic [3:0]             sample_shift;
  logic [6:0]             clock_shift;
  logic [LINES-1:0][15:0] shifted_word;

  assign sample_shift = command_deskew[3:0];
  assign clock_shift = {{2{command_deskew[8]}}, command_deskew[8:4]};

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      shifted_word[line] = 16'({current_word[line], previous_word[line]} >> sample_shift);
    end
  end

  // The clock of each stage leaves reset one step behind the stage before,
  // as if the pipeline had run before time 0.
  logic [LINES-1:0][15:0] corrected_word;
  logic                   corrected_valid;
  logic [6:0]             corrected_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_word <= '0;
      corrected_valid <= 1'b0;
      corrected_clock <= 7'h7d;
    end else begin
      corrected_word <= shifted_word;
      corrected_valid <= previous_valid & ((sample_shift == 4'd0) | command_valid);
      corrected_clock <= command_time - 7'd1 - clock_shift;
    end
  end

  // CK rising edges and command decode
  logic        ck_last;
  logic [15:0] ck_before;
  logic [15:0] command_at;
  logic [15:0] write_at;
  logic [15:0] cs1_at;
  logic [15:0] select_cs0;
  logic [15:0] select_cs1;

  assign ck_before = {corrected_word[CK][14:0], ck_last};
  assign select_cs0 = ~corrected_word[CS0_N] & {16{burst[2]}};
  assign select_cs1 = ~corrected_word[CS1_N] & {16{burst[3]}};
  assign command_at = {16{corrected_valid}}
                    & corrected_word[CK] & ~ck_before
                    & corrected_word[CKE]
                    & corrected_word[RAS_N]
                    & ~corrected_word[CAS_N]
                    & (select_cs0 | select_cs1);
  assign write_at = ~corrected_word[WE_N];
  assign cs1_at = ~select_cs0;

  // First, second and third command of the clock
  logic [15:0] first_hot;
  logic [15:0] rest;
  logic [15:0] second_hot;
  logic        third;
  logic [3:0]  first_sample;
  logic [3:0]  second_sample;

  // The lowest set bit of x is x & -x
  assign first_hot = command_at & (~command_at + 16'd1);
  assign rest = command_at & ~first_hot;
  assign second_hot = rest & (~rest + 16'd1);
  assign third = |(rest & ~second_hot);

  always_comb begin
    first_sample = '0;
    second_sample = '0;
    for (int sample = 0; sample < 16; sample++) begin
      first_sample = first_sample | (first_hot[sample] ? 4'(sample) : 4'd0);
      second_sample = second_sample | (second_hot[sample] ? 4'(sample) : 4'd0);
    end
  end

  logic       first_valid;
  logic       first_write;
  logic       first_cs1;
  logic [3:0] first_at;
  logic       second_valid;
  logic       second_write;
  logic       second_cs1;
  logic [3:0] second_at;
  // Length code of the BURST value whose enables selected the commands
  logic [1:0] decoded_length;
  logic [6:0] decoded_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ck_last <= 1'b0;
      first_valid <= 1'b0;
      first_write <= 1'b0;
      first_cs1 <= 1'b0;
      first_at <= '0;
      second_valid <= 1'b0;
      second_write <= 1'b0;
      second_cs1 <= 1'b0;
      second_at <= '0;
      decoded_length <= '0;
      decoded_clock <= 7'h7c;
      commands_dropped <= '0;
    end else begin
      if (corrected_valid) begin
        ck_last <= corrected_word[CK][15];
      end
      first_valid <= |first_hot;
      first_write <= |(first_hot & write_at);
      first_cs1 <= |(first_hot & cs1_at);
      first_at <= first_sample;
      second_valid <= |second_hot;
      second_write <= |(second_hot & write_at);
      second_cs1 <= |(second_hot & cs1_at);
      second_at <= second_sample;
      decoded_length <= burst[1:0];
      decoded_clock <= corrected_clock;
      if (third) begin
        commands_dropped <= commands_dropped + 8'd1;
      end
    end
  end

  // Descriptors
  function automatic logic [15:0] descriptor(input logic       valid,
                                             input logic       write,
                                             input logic       cs1,
                                             input logic [3:0] sample,
                                             input logic [1:0] length_code,
                                             input logic [9:0] read_offset,
                                             input logic [9:0] write_offset);
    logic [10:0] start;
    start = 11'(sample) + 11'(write ? write_offset : read_offset);
    if (start > 11'd1023) begin
      start = 11'd1023;
    end
    if (!valid) begin
      return 16'd0;
    end
    return {start, length_code, cs1, write, 1'b1};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record <= '0;
      record_clock <= 7'h7b;
    end else begin
      record[15:0] <= descriptor(first_valid, first_write, first_cs1, first_at,
                                 decoded_length, read_delay, write_delay);
      record[31:16] <= descriptor(second_valid, second_write, second_cs1, second_at,
                                  decoded_length, read_delay, write_delay);
      record_clock <= decoded_clock;
    end
  end

endmodule
