// The descriptor queue beside a reference copy of itself, outputs compared
// every cycle out of reset. Bound into trig_desc_queue by make queue-lockstep.
module queue_lockstep (
  input logic             clk,
  input logic             rst_n,
  input logic [31:0]      record,
  input logic [6:0]       record_clock,
  input logic             realign,
  input logic [23:0]      pin_time,
  input logic [3:0]       lateness,
  input logic [3:0]       lateness_after,
  input logic [3:0]       command_lateness_next,
  input logic             lane_apply,
  input logic [23:0]      matcher_time,
  input logic [3:0][7:0]  lane_time,
  input logic [3:0][31:0] lane_desc
);

  logic [23:0]      reference_matcher_time;
  logic [3:0][7:0]  reference_lane_time;
  logic [3:0][31:0] reference_lane_desc;

  trig_desc_queue_reference u_reference (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .record                (record),
    .record_clock          (record_clock),
    .realign               (realign),
    .pin_time              (pin_time),
    .lateness              (lateness),
    .lateness_after        (lateness_after),
    .command_lateness_next (command_lateness_next),
    .lane_apply            (lane_apply),
    .matcher_time          (reference_matcher_time),
    .lane_time             (reference_lane_time),
    .lane_desc             (reference_lane_desc)
  );

  longint cycles = 0;
  longint differing = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      cycles++;
      if (matcher_time !== reference_matcher_time || lane_time !== reference_lane_time
          || lane_desc !== reference_lane_desc) begin
        differing++;
        if (differing <= 5) begin
          $display("LOCKSTEP DIFFERS at %0t: lane_desc %h against %h, lane_time %h against %h",
                   $time, lane_desc, reference_lane_desc, lane_time, reference_lane_time);
        end
      end
    end
  end

  final $display("LOCKSTEP %0d cycles, %0d differing", cycles, differing);

endmodule

bind trig_desc_queue queue_lockstep u_lockstep (.*);
