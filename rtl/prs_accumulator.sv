// Window bins in four single-port banks, updated by saturating read-modify-write.
module prs_accumulator (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // UPDATES
  input  logic        update_valid,
  input  logic [7:0]  update_offset,
  input  logic [2:0]  update_trp,
  input  logic [23:0] update_power,
  input  logic        update_overwrite,

  // READOUT
  input  logic        read_request,
  input  logic [2:0]  read_trp,
  input  logic [6:0]  read_word,
  output logic        read_data_valid,
  output logic [63:0] read_data
);

  localparam int BANKS = 4;
  localparam int WORD_COPIES = 3;          // a select of a whole word, 64 loads
  localparam int OPERAND_COPIES = 2;       // a select of one bin, 32 loads
  localparam int OVERWRITE_COPIES = 2;

  logic        gated_clk;
  logic        busy;

  // INCOMING REQUEST
  logic [9:0]  incoming_key;               // {trp, offset bits 7:1}
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0] bank_hold;

  // ADDRESS STAGE
  logic        address_update;
  logic        address_readout;
  logic [9:0]  address_key;
  logic        address_half;
  logic [23:0] address_power;
  logic        address_overwrite;
  logic        match_previous;
  logic        match_second;

  // FETCH STAGE
  logic        fetch_update;
  logic        fetch_readout;
  logic [9:0]  fetch_key;
  logic        fetch_half;
  logic [23:0] fetch_power;
  logic        fetch_overwrite;
  logic        fetch_after_previous;
  logic        fetch_after_second;

  // ADD STAGE
  logic        add_update;
  logic        add_readout;
  logic        add_deferred;
  logic [9:0]  add_key;
  logic [23:0] add_power;
  (* keep *) logic [WORD_COPIES-1:0] add_half;
  (* keep *) logic [OVERWRITE_COPIES-1:0] add_overwrite;
  (* keep *) logic [BANKS-1:0][WORD_COPIES-1:0] from_bank;
  (* keep *) logic [WORD_COPIES-1:0] from_last;
  (* keep *) logic [WORD_COPIES-1:0] from_second;
  (* keep *) logic [BANKS-1:0][1:0][OPERAND_COPIES-1:0] operand_bank;    // [bank][half][copy]
  (* keep *) logic [1:0][OPERAND_COPIES-1:0] operand_last;
  (* keep *) logic [1:0][OPERAND_COPIES-1:0] operand_second;

  // BANK PORTS
  logic [BANKS-1:0] port_enable;
  logic [BANKS-1:0] port_write;
  logic [7:0]  port_address [BANKS];
  (* keep *) logic [BANKS-1:0][WORD_COPIES-1:0] port_hold;
  logic [63:0] bank_read_data [BANKS];
  logic [63:0] bank_data [BANKS];
  logic [63:0] bank_write_data [BANKS];

  // UPDATE ARITHMETIC
  logic [63:0] old_word;
  logic        use_bank [BANKS];
  logic        use_last;
  logic        use_second;
  logic [31:0] old_bin;
  logic [32:0] sum;
  logic [31:0] saturated;
  logic [31:0] overwrite_bin;
  logic [31:0] new_bin;
  logic [63:0] write_word;
  logic [63:0] written_last;               // word computed one cycle ago
  logic [63:0] written_before;             // word computed two cycles ago

  // CLOCK GATE
  assign busy = update_valid | read_request
              | address_update | address_readout
              | fetch_update | fetch_readout
              | add_update | add_readout
              | (|port_enable);

  prs_clock_gate u_clock_gate (
    .clk(clk),
    .enable(rst | busy),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // BANK REQUESTS
  // The bank is window offset bits 7:6, which are key bits 6:5.
  assign incoming_key = update_valid ? {update_trp, update_offset[7:1]} : {read_trp, read_word};

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_read[bank] = (update_valid | read_request) & (incoming_key[6:5] == 2'(bank));
      bank_write[bank] = fetch_update & (fetch_key[6:5] == 2'(bank));
      bank_hold[bank] = add_update & add_deferred & (add_key[6:5] == 2'(bank));
    end
  end

  // PORT REGISTERS
  // A read and the write of the update two slots ahead can meet in one bank across a
  // profile boundary. The read goes ahead and the write follows one cycle later from
  // written_last, when the bank is always free.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      port_enable <= '0;
      port_write <= '0;
      port_hold <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        port_enable[bank] <= bank_read[bank] | bank_write[bank] | bank_hold[bank];
        port_write[bank] <= ~bank_read[bank] & (bank_write[bank] | bank_hold[bank]);
        port_hold[bank] <= {WORD_COPIES{~bank_read[bank] & ~bank_write[bank] & bank_hold[bank]}};
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_read[bank]) begin
        port_address[bank] <= {incoming_key[9:7], incoming_key[4:0]};
      end else if (bank_write[bank]) begin
        port_address[bank] <= {fetch_key[9:7], fetch_key[4:0]};
      end else begin
        port_address[bank] <= {add_key[9:7], add_key[4:0]};
      end
    end
  end

  // BANKS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_write_data
      localparam int COPY = bit_index * WORD_COPIES / 64;
      assign bank_write_data[bank][bit_index] = port_hold[bank][COPY] ? written_last[bit_index]
                                                                      : write_word[bit_index];
    end

    prs_sram_1p u_sram (
      .clk(gated_clk),
      .enable(port_enable[bank]),
      .write_en(port_write[bank]),
      .addr(port_address[bank]),
      .write_data(bank_write_data[bank]),
      .read_data(bank_read_data[bank])
    );

    always_ff @(posedge gated_clk) begin
      bank_data[bank] <= bank_read_data[bank];
    end
  end

  // ADDRESS STAGE
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      address_update <= 1'b0;
      address_readout <= 1'b0;
    end else begin
      address_update <= update_valid;
      address_readout <= read_request & ~update_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    address_key <= incoming_key;
    address_half <= update_offset[0];
    address_power <= update_power;
    address_overwrite <= update_overwrite;
  end

  // SAME-WORD COMPARE
  // An update whose word is still being written by one of the two updates ahead of
  // it must take that update's result. The compare is made here, a cycle before the
  // read data arrive, so the bypass selects come from registers.
  assign match_previous = address_update & fetch_update & (address_key == fetch_key);
  assign match_second = address_update & add_update & (address_key == add_key);

  // FETCH STAGE
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      fetch_update <= 1'b0;
      fetch_readout <= 1'b0;
      fetch_after_previous <= 1'b0;
      fetch_after_second <= 1'b0;
    end else begin
      fetch_update <= address_update;
      fetch_readout <= address_readout;
      fetch_after_previous <= match_previous;
      fetch_after_second <= match_second;
    end
  end

  always_ff @(posedge gated_clk) begin
    fetch_key <= address_key;
    fetch_half <= address_half;
    fetch_power <= address_power;
    fetch_overwrite <= address_overwrite;
  end

  // ADD STAGE SELECTS
  // The word source and the bin half are also decoded together, so the adder's
  // operand passes one one-hot select instead of two muxes.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      use_bank[bank] = (fetch_update | fetch_readout) & ~fetch_after_previous & ~fetch_after_second
                     & (fetch_key[6:5] == 2'(bank));
    end
    use_last = fetch_after_previous;
    use_second = fetch_after_second & ~fetch_after_previous;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      add_update <= 1'b0;
      add_readout <= 1'b0;
      add_deferred <= 1'b0;
      add_half <= '0;
      add_overwrite <= '0;
      from_bank <= '0;
      from_last <= '0;
      from_second <= '0;
      operand_bank <= '0;
      operand_last <= '0;
      operand_second <= '0;
    end else begin
      add_update <= fetch_update;
      add_readout <= fetch_readout;
      add_deferred <= |(bank_read & bank_write);
      add_half <= {WORD_COPIES{fetch_half}};
      add_overwrite <= {OVERWRITE_COPIES{fetch_overwrite}};
      for (int bank = 0; bank < BANKS; bank++) begin
        from_bank[bank] <= {WORD_COPIES{use_bank[bank]}};
        operand_bank[bank][0] <= {OPERAND_COPIES{use_bank[bank] & ~fetch_half}};
        operand_bank[bank][1] <= {OPERAND_COPIES{use_bank[bank] & fetch_half}};
      end
      from_last <= {WORD_COPIES{use_last}};
      from_second <= {WORD_COPIES{use_second}};
      operand_last[0] <= {OPERAND_COPIES{use_last & ~fetch_half}};
      operand_last[1] <= {OPERAND_COPIES{use_last & fetch_half}};
      operand_second[0] <= {OPERAND_COPIES{use_second & ~fetch_half}};
      operand_second[1] <= {OPERAND_COPIES{use_second & fetch_half}};
    end
  end

  always_ff @(posedge gated_clk) begin
    add_key <= fetch_key;
    add_power <= fetch_power;
  end

  // OLD WORD
  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_old_word
    localparam int COPY = bit_index * WORD_COPIES / 64;
    assign old_word[bit_index] = (from_bank[0][COPY] & bank_data[0][bit_index])
                               | (from_bank[1][COPY] & bank_data[1][bit_index])
                               | (from_bank[2][COPY] & bank_data[2][bit_index])
                               | (from_bank[3][COPY] & bank_data[3][bit_index])
                               | (from_last[COPY] & written_last[bit_index])
                               | (from_second[COPY] & written_before[bit_index]);
  end

  assign read_data = old_word;
  assign read_data_valid = add_readout;

  // ADD AND SATURATE
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bin
    localparam int OPERAND_COPY = bit_index * OPERAND_COPIES / 32;
    localparam int OVERWRITE_COPY = bit_index * OVERWRITE_COPIES / 32;
    localparam int LOW_COPY = bit_index * WORD_COPIES / 64;
    localparam int HIGH_COPY = (bit_index + 32) * WORD_COPIES / 64;

    assign old_bin[bit_index] = (operand_bank[0][0][OPERAND_COPY] & bank_data[0][bit_index])
                              | (operand_bank[0][1][OPERAND_COPY] & bank_data[0][bit_index + 32])
                              | (operand_bank[1][0][OPERAND_COPY] & bank_data[1][bit_index])
                              | (operand_bank[1][1][OPERAND_COPY] & bank_data[1][bit_index + 32])
                              | (operand_bank[2][0][OPERAND_COPY] & bank_data[2][bit_index])
                              | (operand_bank[2][1][OPERAND_COPY] & bank_data[2][bit_index + 32])
                              | (operand_bank[3][0][OPERAND_COPY] & bank_data[3][bit_index])
                              | (operand_bank[3][1][OPERAND_COPY] & bank_data[3][bit_index + 32])
                              | (operand_last[0][OPERAND_COPY] & written_last[bit_index])
                              | (operand_last[1][OPERAND_COPY] & written_last[bit_index + 32])
                              | (operand_second[0][OPERAND_COPY] & written_before[bit_index])
                              | (operand_second[1][OPERAND_COPY] & written_before[bit_index + 32]);
    assign new_bin[bit_index] = add_overwrite[OVERWRITE_COPY] ? overwrite_bin[bit_index] : saturated[bit_index];
    assign write_word[bit_index + 32] = add_half[HIGH_COPY] ? new_bin[bit_index] : old_word[bit_index + 32];
    assign write_word[bit_index] = add_half[LOW_COPY] ? old_word[bit_index] : new_bin[bit_index];
  end

  assign overwrite_bin = {8'd0, add_power};
  assign sum = {1'b0, old_bin} + {9'd0, add_power};
  assign saturated = sum[31:0] | {32{sum[32]}};

  // BYPASS WORDS
  always_ff @(posedge gated_clk) begin
    written_last <= write_word;
    written_before <= written_last;
  end

  // PORT CHECKS
  // The checks wait for a known low reset, because the four-state simulator starts
  // the reset tree unknown.
  assert property (@(posedge gated_clk) disable iff (rst !== 1'b0)
    (bank_hold & (bank_read | bank_write)) == '0);

  assert property (@(posedge gated_clk) disable iff (rst !== 1'b0)
    read_request |-> !(update_valid | address_update | fetch_update | add_update));

  // READOUT AFTER THE LAST UPDATE
  // Within the 36-cycle limit a profile's last write lands 547 cycles after the drain's last
  // read address, and the sequencer's readout wait brings the first read request here four
  // cycles after that. An update is written four cycles after it arrives, so the last update
  // of a window leads every request that reads it by eight cycles or more, and seven means a
  // path one stage over the limit. The free clock counts the cycles, because the gated clock
  // stops between the two.
  localparam int READOUT_LEAD = 8;

  for (genvar age = 1; age < READOUT_LEAD; age++) begin : g_readout_lead
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      read_request |-> !($past(update_valid, age) && $past(update_trp, age) == read_trp))
      else $error("readout of TRP %0d %0d cycles after an update of its window", read_trp, age);
  end

endmodule
