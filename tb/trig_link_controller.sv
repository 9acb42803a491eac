// Acquisition memory controller at the far end of the credit link
module trig_link_controller #(
  parameter int SLOTS = 8,
  parameter int MESSAGE_LIMIT = 20
) (
  input  logic clk,
  input  logic active,
  input  int   cycle,
  input  logic controller_reset,
  input  logic stall,
  input  logic rec_valid,
  input  logic rec_link,
  output logic rec_ready,
  output logic rec_credit,
  output int   errors,
  output int   records_taken,
  output int   credits_returned
);

  int   occupied;
  int   uncredited;
  int   design_credits;
  logic credit_register;
  logic link_seen;
  logic link_rise_seen;
  logic [7:0] ready_history;

  initial begin
    occupied = 0;
    uncredited = SLOTS;
    design_credits = 0;
    credit_register = 1'b0;
    link_seen = 1'b0;
    link_rise_seen = 1'b0;
    ready_history = '0;
    rec_credit = 1'b0;
    errors = 0;
    records_taken = 0;
    credits_returned = 0;
  end

  assign rec_ready = !controller_reset;

  task automatic fail(input string message);
    errors++;
    if (errors <= MESSAGE_LIMIT)
      $display("ERROR cycle %0d: link: %s", cycle, message);
  endtask

  // Inputs change at the falling edge, so the credit register is driven there
  always @(negedge clk)
    rec_credit <= credit_register;

  always @(posedge clk) begin
    if (!active) begin
      occupied = 0;
      uncredited = SLOTS;
      design_credits = 0;
      credit_register = 1'b0;
      link_seen = 1'b0;
      link_rise_seen = 1'b0;
    end else begin

      // Protocol of the design side
      if (rec_valid && !rec_link)
        fail("record while rec_link_o is low");
      if (rec_valid && rec_link && design_credits <= 0)
        fail("record while the design holds no credit");
      if (rec_link && !link_seen && ready_history != 8'hFF)
        fail($sformatf("rec_link_o rose before rec_ready_i was high for 8 clocks (rec_ready_i history %b)", ready_history));
      if (rec_link && !ready_history[1])
        fail("rec_link_o still high two cycles after rec_ready_i was low");

      // Credits held by the design
      if (!rec_link)
        design_credits = 0;
      else
        design_credits = design_credits - int'(rec_valid) + int'(rec_credit);

      if (controller_reset) begin
        occupied = 0;
        uncredited = SLOTS;
        credit_register = 1'b0;
        link_rise_seen = 1'b0;
      end else begin

        // Slot freed, record taken
        if (!stall && occupied > 0) begin
          occupied--;
          uncredited++;
        end
        if (rec_valid) begin
          occupied++;
          records_taken++;
          if (occupied > SLOTS)
            fail($sformatf("record into a full controller (%0d slots occupied)", occupied));
        end

        // Credit return, only after the controller has seen rec_link_o rise
        link_rise_seen = rec_link && (link_rise_seen || !link_seen);
        if (!rec_link) begin
          uncredited = SLOTS - occupied;
          credit_register = 1'b0;
        end else if (link_rise_seen && uncredited > 0) begin
          uncredited--;
          credit_register = 1'b1;
          credits_returned++;
        end else begin
          credit_register = 1'b0;
        end

        if (occupied + uncredited + int'(credit_register) + design_credits != SLOTS)
          fail($sformatf("credit conservation: %0d occupied + %0d uncredited + %0d in flight + %0d held by the design != %0d slots",
                         occupied, uncredited, credit_register, design_credits, SLOTS));
      end
    end

    link_seen = rec_link;
    ready_history = {ready_history[6:0], rec_ready};
  end

endmodule
