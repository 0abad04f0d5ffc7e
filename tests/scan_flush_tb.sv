// Scan shift testbench

`timescale 1ns / 1ps

module scan_flush_tb;

  parameter int CHAINS = 4;
  parameter int CYCLES = 16;
  parameter int RESET_CYCLES = 8;

  logic              clk = 1'b0;
  logic              pclk = 1'b0;
  logic              rst_n = 1'b0;
  logic              presetn = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [CYCLES];
  string             stimulus_file;
  string             response_file;
  integer            response;

  scan_flush_dut u_dut (
    .clk      (clk),
    .pclk     (pclk),
    .rst_n    (rst_n),
    .presetn  (presetn),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Run both clocks at the 10 ns shift period, rising together
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
      $display("scan: FAIL testbench needs +stimulus= and +response=");
      $finish;
    end
    $readmemb(stimulus_file, stimulus);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $display("scan: FAIL cannot write %s", response_file);
      $finish;
    end
    $display("scan: shifting %0d cycles through %0d chains", CYCLES, CHAINS);

    // Set scan_in after each falling edge and record scan_out just before the next rising edge
    // Line k of the response is taken before rising edge k, which captures
    // line k of the stimulus, so a chain of n flops returns line k - n there.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      scan_in = stimulus[cycle];

      // Release the resets
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
        presetn = 1'b1;
      end
      #4;
      $fdisplay(response, "%b", scan_out);
      if (cycle > 0 && cycle % 1000 == 0) begin
        $display("scan: cycle %0d", cycle);
      end
    end
    $fclose(response);
    $display("scan: shift done");
    $finish;
  end

endmodule

// Integrated clock gate
// The kit's Liberty gives this cell only as a state table, which the
// Liberty reader does not turn into a model.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enabled;

  // Open the latch while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule
