// Four-state check: no control output unknown once reset has acted
module fourstate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RUN_CYCLES = 3000;

  real reset_ns = 40.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic host_req_valid = 1'b0;
  logic host_req_write = 1'b0;
  logic [31:0] host_req_addr = '0;
  logic [511:0] host_req_wdata = '0;
  logic dfi_rd_valid = 1'b0;
  logic [5:0] dfi_rd_tag = '0;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;

  wire host_req_ready;
  wire host_rsp_valid;
  wire [7:0] host_rsp_tag;
  wire [511:0] host_rsp_rdata;
  wire [47:0] host_rsp_rmeta;
  wire [7:0] host_rsp_status;
  wire dfi_req_valid;
  wire dfi_req_write;
  wire [31:0] dfi_req_addr;
  wire [5:0] dfi_req_tag;
  wire [639:0] dfi_req_wdata;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  wire [31:0] scan_out;

  gostyn_ecc dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(1'b0),
    .scan_in(32'h0),
    .scan_out(scan_out),
    .host_req_valid(host_req_valid),
    .host_req_ready(host_req_ready),
    .host_req_write(host_req_write),
    .host_req_addr(host_req_addr),
    .host_req_tag(8'h5a),
    .host_req_wdata(host_req_wdata),
    .host_req_wmeta(48'h0),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_ready(1'b1),
    .host_rsp_tag(host_rsp_tag),
    .host_rsp_rdata(host_rsp_rdata),
    .host_rsp_rmeta(host_rsp_rmeta),
    .host_rsp_status(host_rsp_status),
    .dfi_req_valid(dfi_req_valid),
    .dfi_req_ready(1'b1),
    .dfi_req_write(dfi_req_write),
    .dfi_req_addr(dfi_req_addr),
    .dfi_req_tag(dfi_req_tag),
    .dfi_req_wdata(dfi_req_wdata),
    .dfi_rd_valid(dfi_rd_valid),
    .dfi_rd_tag(dfi_rd_tag),
    .dfi_rd_data(640'h0),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // clocks and the reset pulse on both inputs
  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    forever #0.444 clk = ~clk;
  end

  initial begin
    #1.7;
    forever #2.5 ring_clk = ~ring_clk;
  end

  initial begin
    if (reset_ns > 0.0) begin
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #(reset_ns);
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end
  end

  // checks start three cycles of each clock after the reset pulse began
  int cycle = 0;
  int ring_cycle = 0;
  int failures = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= 3) begin
      if ($isunknown({host_req_ready, host_rsp_valid, dfi_req_valid}) ||
          (host_rsp_valid === 1'b1 && $isunknown({host_rsp_tag, host_rsp_status})) ||
          (dfi_req_valid === 1'b1 && $isunknown({dfi_req_write, dfi_req_addr, dfi_req_tag}))) begin
        failures++;
        if (failures <= 5)
          $display("FOURSTATE unknown at core cycle %0d: host_req_ready %b host_rsp_valid %b dfi_req_valid %b", cycle,
                   host_req_ready, host_rsp_valid, dfi_req_valid);
      end
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_cycle >= 3 && $isunknown(ring_out_valid)) begin
      failures++;
      if (failures <= 5) $display("FOURSTATE unknown at ring cycle %0d: ring_out_valid %b", ring_cycle, ring_out_valid);
    end
  end

  // one read a few cycles after its request, as an adapter would
  always @(posedge clk) begin
    dfi_rd_valid <= 1'b0;
    if (dfi_req_valid === 1'b1 && dfi_req_write === 1'b0) begin
      dfi_rd_valid <= 1'b1;
      dfi_rd_tag <= dfi_req_tag;
    end
  end

  // the first ring response after reset
  logic response_seen = 1'b0;
  logic [47:0] response = '0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1 && !response_seen) begin
      response_seen <= 1'b1;
      response <= ring_out_data;
    end
  end

  // CONTROL after reset, history_hold known and 0
  logic control_checked = 1'b0;

  initial begin
    wait (ring_cycle == 12);
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= {3'd0, 5'd0, 8'h01, 32'h0};
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    wait (response_seen || ring_cycle >= 60);
    if (!response_seen) begin
      $display("FOURSTATE no response to the CONTROL read");
    end else if (response[47:32] !== {3'd2, 5'd0, 8'h01} || response[1] !== 1'b0) begin
      $display("FOURSTATE CONTROL read after reset answered %h, history_hold %b", response, response[1]);
    end else begin
      control_checked = 1'b1;
    end
  end

  // firmware opens the port, then one write and one read
  initial begin
    wait (ring_cycle == 40);
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= {3'd1, 5'd0, 8'h01, 32'h0000_1401};
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;

    wait (host_req_ready === 1'b1 || cycle >= RUN_CYCLES - 200);
    @(posedge clk);
    host_req_valid <= 1'b1;
    host_req_write <= 1'b1;
    host_req_addr <= 32'h0000_0040;
    host_req_wdata <= {16{32'h1234_5678}};
    @(posedge clk);
    host_req_write <= 1'b0;
    @(posedge clk);
    host_req_valid <= 1'b0;

    wait (cycle >= RUN_CYCLES);
    if (failures == 0 && host_req_ready === 1'b1 && control_checked) begin
      $display("FOURSTATE PASS");
    end else begin
      if (host_req_ready !== 1'b1) $display("FOURSTATE host port never opened");
      $display("FOURSTATE FAIL %0d unknown samples", failures);
    end
    $finish;
  end

endmodule
