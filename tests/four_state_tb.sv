// ============================================================================
// four_state_tb.sv : no X or Z on outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLK_PERIOD     = 8.51;
  localparam real REG_CLK_PERIOD = 16.0;
  localparam real RESET_TIME     = 100.0;
  localparam int  RUN_CYCLES     = 1000;
  localparam int  SETTLE_CYCLES  = 4;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;

  logic [31:0] dm_data    = 32'hA5C3_0F96;
  logic [5:0]  dm_chan    = 6'd5;
  logic        dm_valid   = 1'b1;
  logic        sec_strobe = 1'b0;
  logic        rp_req     = 1'b0;
  logic        rp_write   = 1'b0;
  logic [11:0] rp_addr    = 12'h000;
  logic [31:0] rp_wdata   = 32'h0000_0000;
  logic        scan_en    = 1'b0;
  logic        test_mode  = 1'b0;
  logic [7:0]  scan_in    = 8'h00;

  logic [31:0] pd_data;
  logic [5:0]  pd_chan;
  logic        pd_valid;
  logic [31:0] pd_oh_mask;
  logic        pd_frame_start;
  logic [31:0] rp_rdata;
  logic        rp_ack;
  logic        irq;
  logic [7:0]  scan_out;

  pfm_top dut (.*);

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(REG_CLK_PERIOD / 2.0) reg_clk = ~reg_clk;

  // ----------------------------------------------------------------- sampling
  // Outputs are sampled on the falling edge of their own clock, half a period
  // after they change.
  logic checking = 1'b0;
  int   samples  = 0;
  int   failures = 0;

  task automatic report(input string name, input string value);
    failures++;
    if (failures <= 20)
      $display("four_state: FAIL at %0.1f ns %s = %s has X or Z", $realtime, name, value);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(pd_valid))       report("pd_valid", $sformatf("%b", pd_valid));
      if ($isunknown(pd_frame_start)) report("pd_frame_start", $sformatf("%b", pd_frame_start));
      if ($isunknown(pd_oh_mask))     report("pd_oh_mask", $sformatf("%b", pd_oh_mask));
      if ($isunknown(pd_data))        report("pd_data", $sformatf("%b", pd_data));
      if ($isunknown(pd_chan))        report("pd_chan", $sformatf("%b", pd_chan));
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(rp_ack))   report("rp_ack", $sformatf("%b", rp_ack));
      if ($isunknown(irq))      report("irq", $sformatf("%b", irq));
      if ($isunknown(rp_rdata)) report("rp_rdata", $sformatf("%b", rp_rdata));
    end
  end

  // ----------------------------------------------------------------- sequence
  initial begin
    repeat (SETTLE_CYCLES) @(posedge reg_clk);
    checking = 1'b1;
  end

  initial begin
    #(RESET_TIME);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 2.0);

    if (samples == 0) begin
      $display("four_state: FAIL no samples taken");
      $fatal(1);
    end
    if (failures != 0) begin
      $display("four_state: FAIL %0d samples with X or Z out of %0d", failures, samples);
      $fatal(1);
    end
    $display("four_state: PASS %0d samples, no X or Z after %0d cycles", samples, RUN_CYCLES);
    $finish;
  end

  initial begin
    #(RESET_TIME + 2.0 * RUN_CYCLES * CLK_PERIOD);
    $display("four_state: FAIL watchdog expired");
    $fatal(1);
  end

endmodule
