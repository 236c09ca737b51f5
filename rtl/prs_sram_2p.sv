// Two-port register file, one read and one write port on one clock.
module prs_sram_2p #(
  parameter int DEPTH = 128,
  parameter int WIDTH = 64,
  parameter int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  logic                 read_en,
  input  logic [ADDR_BITS-1:0] read_addr,
  output logic [WIDTH-1:0]     read_data,
  input  logic                 write_en,
  input  logic [ADDR_BITS-1:0] write_addr,
  input  logic [WIDTH-1:0]     write_data
);

  // MACRO BY SIZE
  if (DEPTH == 128 && WIDTH == 64) begin : g_128x64
    fakeregfile_128x64 u_macro (
      .rclk(clk),
      .ren_in(read_en),
      .raddr_in(read_addr),
      .rdata_out(read_data),
      .wclk(clk),
      .wen_in(write_en),
      .waddr_in(write_addr),
      .wdata_in(write_data),
      .wmask_in({WIDTH{1'b1}})
    );
  end else if (DEPTH == 64 && WIDTH == 64) begin : g_64x64
    fakeregfile_64x64 u_macro (
      .rclk(clk),
      .ren_in(read_en),
      .raddr_in(read_addr),
      .rdata_out(read_data),
      .wclk(clk),
      .wen_in(write_en),
      .waddr_in(write_addr),
      .wdata_in(write_data),
      .wmask_in({WIDTH{1'b1}})
    );
  end else if (DEPTH == 32 && WIDTH == 46) begin : g_32x46
    fakeregfile_32x46 u_macro (
      .rclk(clk),
      .ren_in(read_en),
      .raddr_in(read_addr),
      .rdata_out(read_data),
      .wclk(clk),
      .wen_in(write_en),
      .waddr_in(write_addr),
      .wdata_in(write_data),
      .wmask_in({WIDTH{1'b1}})
    );
  end

endmodule
