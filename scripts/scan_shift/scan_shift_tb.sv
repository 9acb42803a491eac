// Scan shift through every chain of a netlist in mode shift: a random stream
// goes into each scan_in, and every bit must leave scan_out after exactly the
// chain's traced length.
module scan_shift_tb;

  `include "chains.svh"

  localparam int PATTERN = 512;
  localparam time HALF_PERIOD = 20ns;

  function automatic int longest();
    int result = 0;
    for (int i = 0; i < CHAINS; i++)
      if (LENGTH[i] > result)
        result = LENGTH[i];
    return result;
  endfunction

  localparam int CYCLES = longest() + PATTERN;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  wire [PORTS-1:0] scan_out;

  `DUT dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  bit stream [CHAINS][CYCLES];
  int checked [CHAINS];
  int errors [CHAINS];

  initial begin
    int total_errors = 0;

    for (int i = 0; i < CHAINS; i++)
      for (int n = 0; n < CYCLES; n++)
        stream[i][n] = 1'($urandom_range(0, 1));

    // Two clocks of reset, then shift
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    for (int n = 0; n < CYCLES; n++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (n >= LENGTH[i]) begin
          logic expected;
          expected = stream[i][n - LENGTH[i]] ^ INVERTED[i];
          checked[i]++;
          if (scan_out[PORT[i]] !== expected) begin
            if (errors[i] < 4)
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b",
                       PORT[i], n, scan_out[PORT[i]], expected);
            errors[i]++;
          end
        end
        scan_in[PORT[i]] = stream[i][n];
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("scan_shift: chain %0d length %0d: %0d bits checked, %0d wrong",
               PORT[i], LENGTH[i], checked[i], errors[i]);
      total_errors += errors[i];
    end
    if (total_errors != 0)
      $fatal(1, "scan_shift: FAIL, %0d wrong bits", total_errors);
    $display("scan_shift: PASS, %0d chains, %0d cycles at 40 ns", CHAINS, CYCLES);
    $finish;
  end

endmodule
