// Stand-in for the memory BIST behind the TAP: w0, r0, w1, r1 over all 24 macros.
module march_fixture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run_tck,
  output logic        done,
  output logic [23:0] fail
);

  logic       rst;
  logic       run;
  logic       run_last;
  logic       active;
  logic [1:0] phase;
  logic [8:0] addr;
  logic       write;
  logic       bit_value;
  logic       compare;
  logic       compare_bit;

  assign rst = !rst_n;

  slp_sync u_run_sync (.clk(clk), .rst(rst), .async_in(run_tck), .sync_out(run));

  assign write = !phase[0];
  assign bit_value = phase[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      run_last <= 1'b0;
      active <= 1'b0;
      done <= 1'b0;
      phase <= '0;
      addr <= '0;
      compare <= 1'b0;
      compare_bit <= 1'b0;
    end else begin
      run_last <= run;
      compare <= active && !write;
      compare_bit <= bit_value;
      if (run && !run_last) begin
        active <= 1'b1;
        done <= 1'b0;
        phase <= '0;
        addr <= '0;
      end else if (active) begin
        addr <= addr + 9'd1;
        if (addr == 9'd255) begin
          addr <= '0;
          phase <= phase + 2'd1;
          if (phase == 2'd3) begin
            active <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

  march_fixture_part u_part0 (.clk, .rst, .active, .write, .bit_value, .addr(addr[7:0]), .compare, .compare_bit, .fail(fail[2:0]));
  march_fixture_part u_part1 (.clk, .rst, .active, .write, .bit_value, .addr(addr[7:0]), .compare, .compare_bit, .fail(fail[5:3]));
  march_fixture_part u_part2 (.clk, .rst, .active, .write, .bit_value, .addr(addr[7:0]), .compare, .compare_bit, .fail(fail[8:6]));
  march_fixture_part u_part3 (.clk, .rst, .active, .write, .bit_value, .addr(addr[7:0]), .compare, .compare_bit, .fail(fail[11:9]));
  march_fixture_part u_part4 (.clk, .rst, .active, .write, .bit_value, .addr(addr[7:0]), .compare, .compare_bit, .fail(fail[14:12]));
  march_fixture_part u_part5 (.clk, .rst, .active, .write, .bit_value, .addr(addr[7:0]), .compare, .compare_bit, .fail(fail[17:15]));
  march_fixture_part u_part6 (.clk, .rst, .active, .write, .bit_value, .addr(addr[7:0]), .compare, .compare_bit, .fail(fail[20:18]));
  march_fixture_part u_part7 (.clk, .rst, .active, .write, .bit_value, .addr(addr[7:0]), .compare, .compare_bit, .fail(fail[23:21]));

endmodule

// One partition's three macros behind the project's wrappers, with sticky fail bits.
module march_fixture_part (
  input  logic       clk,
  input  logic       rst,
  input  logic       active,
  input  logic       write,
  input  logic       bit_value,
  input  logic [7:0] addr,
  input  logic       compare,
  input  logic       compare_bit,
  output logic [2:0] fail
);

  logic [31:0] queue_data;
  logic [63:0] chan0_data;
  logic [63:0] chan1_data;

  slp_ram_queue u_queue (.clk, .en(active), .we(active && write), .addr, .wdata({32{bit_value}}), .rdata(queue_data));
  slp_ram_chan u_chan0 (.clk, .ren(active && !write), .raddr(addr[5:0]), .rdata(chan0_data),
    .wen(active && write), .waddr(addr[5:0]), .wdata({64{bit_value}}), .wmask({64{1'b1}}));
  slp_ram_chan u_chan1 (.clk, .ren(active && !write), .raddr(addr[5:0]), .rdata(chan1_data),
    .wen(active && write), .waddr(addr[5:0]), .wdata({64{bit_value}}), .wmask({64{1'b1}}));

  always_ff @(posedge clk) begin
    if (rst)
      fail <= '0;
    else if (compare) begin
      if (queue_data != {32{compare_bit}}) fail[0] <= 1'b1;
      if (chan0_data != {64{compare_bit}}) fail[1] <= 1'b1;
      if (chan1_data != {64{compare_bit}}) fail[2] <= 1'b1;
    end
  end

endmodule
