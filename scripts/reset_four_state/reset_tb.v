// Four-state reset of the ephraim_trig netlist. Every flop and SRAM word
// starts unknown, rst_n is low for the specified three rising edges of clk,
// and the inputs stay idle. No control output may be unknown from the release
// of rst_n through the following CHECK_CYCLES clocks.
`timescale 1ns/10ps
module reset_tb;

  parameter integer RESET_EDGES = 3;
  parameter integer CHECK_CYCLES = 96;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  wire         trig_o;
  wire [31:0]  trig_time_o;
  wire         rec_valid_o;
  wire [63:0]  rec_data_o;
  wire         rec_link_o;
  wire [19:0]  scan_out;

  ephraim_trig dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .fe_ana_i     (512'd0),
    .fe_dig_i     (768'd0),
    .fe_valid_i   (1'b0),
    .fe_cfg_i     (1'b0),
    .trig_o       (trig_o),
    .trig_time_o  (trig_time_o),
    .rec_valid_o  (rec_valid_o),
    .rec_data_o   (rec_data_o),
    .rec_link_o   (rec_link_o),
    .rec_credit_i (1'b0),
    .rec_ready_i  (1'b1),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  always #3.635 clk = ~clk;

  // Control outputs of the top and of each lane
  wire [18:0] control = {
    trig_o, rec_valid_o, rec_link_o,
    dut.u_lane0.vio_record_o, dut.u_lane0.vio_valid_o, dut.u_lane0.vio_blank_o, dut.u_lane0.vio_unresolved_o,
    dut.u_lane1.vio_record_o, dut.u_lane1.vio_valid_o, dut.u_lane1.vio_blank_o, dut.u_lane1.vio_unresolved_o,
    dut.u_lane2.vio_record_o, dut.u_lane2.vio_valid_o, dut.u_lane2.vio_blank_o, dut.u_lane2.vio_unresolved_o,
    dut.u_lane3.vio_record_o, dut.u_lane3.vio_valid_o, dut.u_lane3.vio_blank_o, dut.u_lane3.vio_unresolved_o
  };

  function [8*24-1:0] control_name;
    input integer bit_index;
    begin
      case (bit_index)
        18: control_name = "trig_o";
        17: control_name = "rec_valid_o";
        16: control_name = "rec_link_o";
        default: case ((bit_index) % 4)
          3: control_name = "vio_record_o";
          2: control_name = "vio_valid_o";
          1: control_name = "vio_blank_o";
          default: control_name = "vio_unresolved_o";
        endcase
      endcase
    end
  endfunction

  integer cycle;
  integer bit_index;
  integer unknown_cycles [0:18];
  integer total;
  integer data_unknown;
  integer link_rise;
  integer unknown_at_start;

  initial begin
    $timeformat(-9, 2, " ns", 0);
    total = 0;
    data_unknown = 0;
    link_rise = -1;
    for (bit_index = 0; bit_index < 19; bit_index = bit_index + 1)
      unknown_cycles[bit_index] = 0;

    // The bench is four-state only if the outputs start unknown
    #1;
    unknown_at_start = 0;
    for (bit_index = 0; bit_index < 19; bit_index = bit_index + 1)
      if (control[bit_index] !== 1'b0 && control[bit_index] !== 1'b1)
        unknown_at_start = unknown_at_start + 1;
    $display("reset_four_state: %0d of 19 control outputs unknown before the first clock edge", unknown_at_start);
    if (unknown_at_start == 0)
      $fatal(1, "reset_four_state: FAIL, the outputs do not start unknown");

    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset_four_state: rst_n released at %0t after %0d rising edges", $realtime, RESET_EDGES);

    for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      for (bit_index = 0; bit_index < 19; bit_index = bit_index + 1)
        if (control[bit_index] !== 1'b0 && control[bit_index] !== 1'b1) begin
          if (unknown_cycles[bit_index] == 0)
            if (bit_index < 16)
              $display("reset_four_state: lane %0d %0s is %b in cycle %0d after release",
                       3 - bit_index / 4, control_name(bit_index), control[bit_index], cycle);
            else
              $display("reset_four_state: %0s is %b in cycle %0d after release",
                       control_name(bit_index), control[bit_index], cycle);
          unknown_cycles[bit_index] = unknown_cycles[bit_index] + 1;
          total = total + 1;
        end
      if (^{trig_time_o, rec_data_o} === 1'bx)
        data_unknown = data_unknown + 1;
      if (rec_link_o === 1'b1 && link_rise < 0)
        link_rise = cycle;
    end

    $display("reset_four_state: %0d control outputs checked over %0d cycles, %0d unknown samples",
             19, CHECK_CYCLES, total);
    $display("reset_four_state: trig_time_o or rec_data_o unknown in %0d cycles (not judged)", data_unknown);
    if (link_rise < 0)
      $display("reset_four_state: rec_link_o did not rise");
    else
      $display("reset_four_state: rec_link_o rose in cycle %0d after release", link_rise);
    if (total != 0)
      $fatal(1, "reset_four_state: FAIL");
    $display("reset_four_state: PASS");
    $finish;
  end

endmodule
