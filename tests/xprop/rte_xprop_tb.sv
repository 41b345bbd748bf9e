// Four-state check of the control outputs after reset

`timescale 1ns/1ps

module rte_xprop_tb;
  logic clk = 1'b0;
  logic rst_n = 1'bx;
  logic hdr_valid = 1'bx;
  logic [159:0] hdr_data = 'x;
  logic ack_credit = 1'bx;
  logic rrq_credit = 1'bx;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = 'x;
  logic bist_en = 1'bx;

  wire hdr_ready;
  wire plc_valid;
  wire [95:0] plc_data;
  wire ack_valid;
  wire [191:0] ack_data;
  wire rrq_valid;
  wire [95:0] rrq_data;
  wire [23:0] scan_out;
  wire bist_done;
  wire [23:0] bist_fail;

  integer cycle = 0;
  integer errors = 0;
  integer checked = 0;
  integer ready_cycle = -1;
  integer placements = 0;
  integer responses = 0;

  rte dut (
    .clk(clk),
    .rst_n(rst_n),
    .hdr_valid(hdr_valid),
    .hdr_data(hdr_data),
    .hdr_ready(hdr_ready),
    .plc_valid(plc_valid),
    .plc_data(plc_data),
    .ack_valid(ack_valid),
    .ack_data(ack_data),
    .ack_credit(ack_credit),
    .rrq_valid(rrq_valid),
    .rrq_data(rrq_data),
    .rrq_credit(rrq_credit),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_en(bist_en),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  always #0.5 clk = ~clk;

  // Build a configuration header
  function automatic [159:0] config_header(input [3:0] kind, input [10:0] conn, input [2:0] register, input [23:0] value,
                                           input [2:0] mtu, input [63:0] base, input [31:0] region_length);
    config_header = '0;
    config_header[3:0] = kind;
    config_header[14:4] = conn;
    config_header[38:15] = value;
    config_header[41:39] = register;
    config_header[44:42] = mtu;
    config_header[63:56] = 8'h5a;
    config_header[127:64] = base;
    config_header[159:128] = region_length;
  endfunction

  // Build a data header
  function automatic [159:0] data_header(input [10:0] conn, input [23:0] psn, input [7:0] tag);
    data_header = '0;
    data_header[3:0] = 4'd1;
    data_header[14:4] = conn;
    data_header[38:15] = psn;
    data_header[42] = 1'b0;
    data_header[55:43] = 13'd256;
    data_header[63:56] = tag;
  endfunction

  // Check the control outputs once reset has acted
  always @(negedge clk) begin
    if (cycle >= 6) begin
      checked = checked + 1;
      if ((^{hdr_ready, plc_valid, ack_valid, rrq_valid, bist_done, bist_fail, scan_out}) === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("xprop: cycle %0d unknown control output: hdr_ready=%b plc_valid=%b ack_valid=%b rrq_valid=%b bist_done=%b bist_fail=%h scan_out=%h",
                   cycle, hdr_ready, plc_valid, ack_valid, rrq_valid, bist_done, bist_fail, scan_out);
      end
      if (plc_valid === 1'b1 && (^plc_data) === 1'bx) begin
        errors = errors + 1;
        $display("xprop: cycle %0d unknown plc_data %h", cycle, plc_data);
      end
      if (ack_valid === 1'b1 && (^ack_data) === 1'bx) begin
        errors = errors + 1;
        $display("xprop: cycle %0d unknown ack_data %h", cycle, ack_data);
      end
      if (plc_valid === 1'b1)
        placements = placements + 1;
      if (ack_valid === 1'b1)
        responses = responses + 1;
      if (hdr_ready === 1'b1 && ready_cycle < 0)
        ready_cycle = cycle;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Offer one header and wait until it is taken
  task automatic offer(input [159:0] header);
    @(posedge clk);
    #0.1;
    hdr_valid = 1'b1;
    hdr_data = header;
    @(posedge clk);
    while (hdr_ready !== 1'b1)
      @(posedge clk);
    #0.1;
    hdr_valid = 1'b0;
    hdr_data = 'x;
  endtask

  initial begin
    // Apply reset with every other input unknown
    repeat (2) @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    hdr_valid = 1'b0;
    ack_credit = 1'b0;
    rrq_credit = 1'b0;
    bist_en = 1'b0;
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    $display("xprop: reset released at cycle %0d", cycle);

    // Wait for the zero fill
    repeat (300) @(posedge clk);
    if (ready_cycle < 0) begin
      errors = errors + 1;
      $display("xprop: hdr_ready never rose");
    end
    else
      $display("xprop: hdr_ready rose at cycle %0d", ready_cycle);

    // Open a connection and send two packets
    offer(config_header(4'd3, 11'd9, 3'd0, 24'd100, 3'd0, 64'h1000, 32'h10000));
    offer(data_header(11'd9, 24'd100, 8'd1));
    offer(data_header(11'd9, 24'd101, 8'd2));
    offer(config_header(4'd4, 11'd9, 3'd0, 24'd0, 3'd0, 64'd0, 32'd0));
    repeat (40) @(posedge clk);

    // Report
    $display("xprop: %0d cycles checked, %0d placements, %0d ack link entries", checked, placements, responses);
    if (placements != 2 || responses != 2) begin
      errors = errors + 1;
      $display("xprop: expected 2 placements and 2 ack link entries");
    end
    if (errors == 0)
      $display("xprop: PASS");
    else
      $display("xprop: FAIL with %0d errors", errors);
    $finish;
  end
endmodule
