// Four-state reset check of scache: control outputs must be known once the resets are released
`timescale 1ns / 1ps

module reset_x_tb;

  localparam int ResetCycles = 16;
  localparam int SettleCycles = 8;
  localparam int WatchCycles = 64;

  // Clocks
  // clk_axi toggles in the same time step as each rising clk edge, so the rising edges of both clocks fall in
  // one step and neither domain sees the other's flops change first.
  logic clk = 1'b0;
  logic clk_axi = 1'b0;

  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      clk_axi = ~clk_axi;
      #0.5;
      clk = 1'b0;
    end
  end

  // Stimulus
  // Valids stay low and the readies of the far side high. Every data and address input stays unknown.
  logic         rst_n = 1'b1;
  logic         rst_axi_n = 1'b1;
  logic         scan_en = 1'b0;
  logic [71:0]  scan_in = 'x;
  logic         req0_valid = 1'b0;
  logic [39:0]  req0_addr = 'x;
  logic [63:0]  req0_data = 'x;
  logic [7:0]   req0_be = 'x;
  logic [4:0]   req0_op = 'x;
  logic [4:0]   req0_wave = 'x;
  logic [6:0]   req0_dest = 'x;
  logic         req1_valid = 1'b0;
  logic [39:0]  req1_addr = 'x;
  logic [63:0]  req1_data = 'x;
  logic [7:0]   req1_be = 'x;
  logic [4:0]   req1_op = 'x;
  logic [4:0]   req1_wave = 'x;
  logic [6:0]   req1_dest = 'x;
  logic         l2_req_ready = 1'b1;
  logic         l2_rsp_valid = 1'b0;
  logic [4:0]   l2_rsp_id = 'x;
  logic         l2_rsp_half = 'x;
  logic [255:0] l2_rsp_data = 'x;
  logic         axi_awvalid = 1'b0;
  logic [11:0]  axi_awaddr = 'x;
  logic         axi_wvalid = 1'b0;
  logic [31:0]  axi_wdata = 'x;
  logic [3:0]   axi_wstrb = 'x;
  logic         axi_bready = 1'b1;
  logic         axi_arvalid = 1'b0;
  logic [11:0]  axi_araddr = 'x;
  logic         axi_rready = 1'b1;

  // Outputs
  logic [71:0]  scan_out;
  logic         req0_ready;
  logic         req1_ready;
  logic [31:0]  req_store_pending;
  logic         ret0_valid;
  logic [4:0]   ret0_wave;
  logic [6:0]   ret0_dest;
  logic [255:0] ret0_data;
  logic         ret1_valid;
  logic [4:0]   ret1_wave;
  logic [6:0]   ret1_dest;
  logic [255:0] ret1_data;
  logic         l2_req_valid;
  logic         l2_req_write;
  logic [34:0]  l2_req_addr;
  logic [255:0] l2_req_data;
  logic [31:0]  l2_req_mask;
  logic [4:0]   l2_req_id;
  logic         l2_rsp_ready;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  scache dut (.*);

  // Checks
  int samples = 0;
  int unknown_samples [string];

  task automatic expect_known(input string name, input logic [31:0] value);
    if ($isunknown(value)) begin
      if (!unknown_samples.exists(name)) begin
        $display("reset_x: %s is unknown at %0t ps", name, $time);
        unknown_samples[name] = 0;
      end
      unknown_samples[name]++;
    end
  endtask

  task automatic check_outputs();
    samples++;
    expect_known("req0_ready", req0_ready);
    expect_known("req1_ready", req1_ready);
    expect_known("req_store_pending", req_store_pending);
    expect_known("ret0_valid", ret0_valid);
    expect_known("ret1_valid", ret1_valid);
    expect_known("l2_req_valid", l2_req_valid);
    expect_known("l2_req_write", l2_req_write);
    expect_known("l2_rsp_ready", l2_rsp_ready);
    expect_known("axi_awready", axi_awready);
    expect_known("axi_wready", axi_wready);
    expect_known("axi_bvalid", axi_bvalid);
    expect_known("axi_arready", axi_arready);
    expect_known("axi_rvalid", axi_rvalid);
    if (axi_bvalid === 1'b1) begin
      expect_known("axi_bresp", axi_bresp);
    end
    if (axi_rvalid === 1'b1) begin
      expect_known("axi_rresp", axi_rresp);
    end
  endtask

  // Sequence
  // Both resets assert between edges with the clocks running, as the chip's reset would. Outputs are sampled at
  // falling edges of clk, half a cycle after the flops that drive them. The last cycles of the reset are
  // checked too, since the ports must be quiet while it is asserted.
  initial begin
    #0.25;
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    repeat (ResetCycles - 4) @(negedge clk);
    repeat (4) begin
      check_outputs();
      @(negedge clk);
    end
    rst_n = 1'b1;
    rst_axi_n = 1'b1;

    repeat (SettleCycles) @(negedge clk);
    repeat (WatchCycles) begin
      check_outputs();
      @(negedge clk);
    end

    foreach (unknown_samples[name]) begin
      $display("reset_x: %s unknown in %0d of %0d samples", name, unknown_samples[name], samples);
    end
    if (unknown_samples.num() == 0) begin
      $display("RESET X CHECK PASS");
    end else begin
      $error("reset_x: %0d control outputs unknown around reset", unknown_samples.num());
    end
    $finish;
  end

endmodule
