// Delay line of exactly LENGTH cycles, in a register file from 32 samples up.
module prs_fft_delay_line #(
  parameter int LENGTH = 32,
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  if (LENGTH < 4) begin : g_flops

    // SHIFT REGISTER
    logic [WIDTH-1:0] stage [LENGTH];

    always_ff @(posedge clk) begin
      stage[0] <= in_data;
      for (int i = 1; i < LENGTH; i++) begin
        stage[i] <= stage[i-1];
      end
    end

    assign out_data = stage[LENGTH-1];

    logic unused;
    assign unused = rst ^ scan_en;

  end else if (LENGTH < 32) begin : g_ring

    // A ring of LENGTH - 1 words, one written each cycle behind a clock gate of its own, so
    // that a sample is clocked once on its way through. The output register takes each word
    // in the cycle it is written again.
    localparam int WORDS = LENGTH - 1;
    localparam int HALF = (WIDTH + 1) / 2;

    logic [WORDS-1:0] write_select;
    (* keep *) logic [WORDS-1:0] read_select [2];

    always_ff @(posedge clk) begin
      if (rst) begin
        write_select <= WORDS'(1);
        read_select[0] <= WORDS'(1);
        read_select[1] <= WORDS'(1);
      end else begin
        write_select <= {write_select[WORDS-2:0], write_select[WORDS-1]};
        read_select[0] <= {write_select[WORDS-2:0], write_select[WORDS-1]};
        read_select[1] <= {write_select[WORDS-2:0], write_select[WORDS-1]};
      end
    end

    // WORDS
    logic [WORDS-1:0][WIDTH-1:0] word;

    for (genvar k = 0; k < WORDS; k++) begin : g_word
      logic word_clk;

      prs_clock_gate u_clock_gate (
        .clk(clk),
        .enable(write_select[k]),
        .test_enable(scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        word[k] <= in_data;
      end
    end

    // READ
    logic [WIDTH-1:0] word_out;
    logic [WIDTH-1:0] out_q;

    always_comb begin
      word_out = '0;
      for (int k = 0; k < WORDS; k++) begin
        for (int b = 0; b < WIDTH; b++) begin
          word_out[b] = word_out[b] | (read_select[b / HALF][k] & word[k][b]);
        end
      end
    end

    always_ff @(posedge clk) begin
      out_q <= word_out;
    end

    assign out_data = out_q;

  end else if (LENGTH >= 128) begin : g_packed

    // Two samples a word. A pair is written two cycles after its first sample
    // arrives and read LENGTH - 3 cycles after that sample, so the word is
    // read out through read_word and out_data over the next two cycles.
    localparam int DEPTH = LENGTH / 2;
    localparam int ADDRESS_BITS = $clog2(DEPTH);
    localparam int SLICE = 8;
    localparam int COPIES = WIDTH / SLICE;
    localparam logic [ADDRESS_BITS-1:0] READ_START = ADDRESS_BITS'(DEPTH - (LENGTH - 4) / 2);

    logic                    phase;       // high on the second sample of a pair
    logic [COPIES-1:0]       phase_copy;
    logic                    write_en;
    logic                    read_en;
    logic [ADDRESS_BITS-1:0] write_addr;
    logic [ADDRESS_BITS-1:0] read_addr;
    logic [WIDTH-1:0]        first;
    logic [63:0]             write_data;
    logic [63:0]             read_data;
    logic [2*WIDTH-1:0]      read_word;
    logic [WIDTH-1:0]        out_q;

    // CONTROL
    always_ff @(posedge clk) begin
      if (rst) begin
        phase <= 1'b0;
        write_en <= 1'b0;
        read_en <= 1'b0;
        write_addr <= '0;
        read_addr <= READ_START;
      end else begin
        phase <= ~phase;
        write_en <= phase;
        read_en <= ~phase;
        write_addr <= write_addr + ADDRESS_BITS'(write_en);
        read_addr <= read_addr + ADDRESS_BITS'(read_en);
      end
    end

    prs_fft_copies #(.COPIES(COPIES)) u_phase_copies (
      .clk(clk),
      .rst(rst),
      .d(~phase),
      .q(phase_copy)
    );

    // PACK
    always_ff @(posedge clk) begin
      first <= in_data;
      write_data <= 64'({in_data, first});
    end

    prs_sram_2p #(
      .DEPTH(DEPTH),
      .WIDTH(64)
    ) u_sram (
      .clk(clk),
      .read_en(read_en),
      .read_addr(read_addr),
      .read_data(read_data),
      .write_en(write_en),
      .write_addr(write_addr),
      .write_data(write_data)
    );

    // UNPACK
    always_ff @(posedge clk) begin
      read_word <= read_data[2*WIDTH-1:0];
    end

    for (genvar b = 0; b < WIDTH; b++) begin : g_unpack
      always_ff @(posedge clk) begin
        out_q[b] <= phase_copy[b / SLICE] ? read_word[b] : read_word[WIDTH+b];
      end
    end

    assign out_data = out_q;

    logic unused;
    assign unused = scan_en;

  end else begin : g_single

    // One sample a word, written one cycle after it arrives and read
    // LENGTH - 3 cycles after that.
    localparam int DEPTH = LENGTH;
    localparam int ADDRESS_BITS = $clog2(DEPTH);
    localparam int MEMORY_WIDTH = (DEPTH == 32) ? 46 : 64;
    localparam logic [ADDRESS_BITS-1:0] READ_START = ADDRESS_BITS'(DEPTH - (LENGTH - 3) % DEPTH);

    logic                    write_en;
    logic                    read_en;
    logic [ADDRESS_BITS-1:0] write_addr;
    logic [ADDRESS_BITS-1:0] read_addr;
    logic [WIDTH-1:0]        write_data;
    logic [MEMORY_WIDTH-1:0] read_data;
    logic [WIDTH-1:0]        read_word;

    // CONTROL
    always_ff @(posedge clk) begin
      if (rst) begin
        write_en <= 1'b0;
        read_en <= 1'b0;
        write_addr <= '0;
        read_addr <= READ_START;
      end else begin
        write_en <= 1'b1;
        read_en <= 1'b1;
        write_addr <= write_addr + 1'b1;
        read_addr <= read_addr + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      write_data <= in_data;
    end

    prs_sram_2p #(
      .DEPTH(DEPTH),
      .WIDTH(MEMORY_WIDTH)
    ) u_sram (
      .clk(clk),
      .read_en(read_en),
      .read_addr(read_addr),
      .read_data(read_data),
      .write_en(write_en),
      .write_addr(write_addr),
      .write_data(MEMORY_WIDTH'(write_data))
    );

    always_ff @(posedge clk) begin
      read_word <= read_data[WIDTH-1:0];
    end

    assign out_data = read_word;

    logic unused;
    assign unused = ^read_data[MEMORY_WIDTH-1:WIDTH] ^ scan_en;

  end

endmodule
