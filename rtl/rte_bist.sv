// Memory BIST controller

module rte_bist (
  input  logic         clk,
  input  logic         reset,
  input  logic         enable,
  output logic         ce,
  output logic         we,
  output logic [7:0]   row,
  output logic [127:0] wdata,
  output logic         cmp_valid,
  output logic [127:0] expected,
  output logic         clear,
  output logic         done
);

  logic       started;
  logic       running;
  logic       solid;
  logic [2:0] element;
  logic       second;
  logic       single;
  logic       descending;
  logic       row_done;
  logic       row_last;
  logic       element_done;
  logic       test_done;
  logic       polarity;
  logic       even_bit;
  logic       odd_bit;
  logic [2:0] pipe_valid;
  logic [2:0] pipe_last;
  logic [2:0] pipe_even;
  logic [2:0] pipe_odd;

  // Decode the March C- element
  // Elements 0 to 2 run up the rows and 3 to 5 down. Element 0 only writes
  // and element 5 only reads, the others read and then write each row.
  assign single = element == 3'd0 || element == 3'd5;
  assign descending = element >= 3'd3;
  assign row_done = single || second;
  assign row_last = descending ? row == 8'h00 : row == 8'hff;
  assign element_done = row_done && row_last;
  assign test_done = element_done && element == 3'd5 && solid;

  // Form the command word
  // Writes of elements 1 and 3 and reads of elements 2 and 4 use the
  // inverted background. The checkerboard flips with the row parity.
  assign ce = running;
  assign we = running && (element == 3'd0 || second);
  assign polarity = we ? element[0] : !element[0];
  assign even_bit = polarity ^ (!solid && row[0]);
  assign odd_bit = polarity ^ (!solid && !row[0]);
  assign wdata = {64{odd_bit, even_bit}};

  // Clear the flags at reset and test start
  assign clear = reset || (enable && !started);

  // Step through elements and backgrounds
  always_ff @(posedge clk) begin
    if (reset || !enable) begin
      started <= 1'b0;
      running <= 1'b0;
      solid <= 1'b0;
      element <= '0;
      second <= 1'b0;
      row <= '0;
    end else if (!started) begin
      started <= 1'b1;
      running <= 1'b1;
    end else if (running) begin
      second <= !single && !second;

      // Hold the row where the direction turns
      if (row_done && !(element_done && (element == 3'd2 || element == 3'd5))) begin
        row <= descending ? row - 8'd1 : row + 8'd1;
      end
      if (element_done) begin
        element <= element == 3'd5 ? 3'd0 : element + 3'd1;
      end
      if (element_done && element == 3'd5) begin
        solid <= 1'b1;
      end
      if (test_done) begin
        running <= 1'b0;
      end
    end
  end

  // Delay expected words to the read registers
  always_ff @(posedge clk) begin
    if (reset || !enable) begin
      pipe_valid <= '0;
      pipe_last <= '0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], running && !we};
      pipe_last <= {pipe_last[1:0], test_done};
    end
  end

  always_ff @(posedge clk) begin
    pipe_even <= {pipe_even[1:0], even_bit};
    pipe_odd <= {pipe_odd[1:0], odd_bit};
  end

  assign cmp_valid = pipe_valid[2];
  assign expected = {64{pipe_odd[2], pipe_even[2]}};

  // Finish after the last compare
  always_ff @(posedge clk) begin
    if (reset || !enable) begin
      done <= 1'b0;
    end else if (pipe_last[2]) begin
      done <= 1'b1;
    end
  end

endmodule
