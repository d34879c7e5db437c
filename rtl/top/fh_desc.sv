// Descriptor SRAM control

module fh_desc (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         end_read,
  input  logic [7:0]   end_address,
  input  logic [2:0]   end_slot,
  input  logic [10:0]  end_entry,
  input  logic         end_enter,

  input  logic         lookup_read,
  input  logic [7:0]   lookup_address,
  input  logic [2:0]   lookup_slot,
  output logic [6:0]   lookup_cell,
  output logic [2:0]   lookup_cells,

  output logic         sram_enable,
  output logic         sram_write,
  output logic [7:0]   sram_address,
  output logic [127:0] sram_write_data,
  input  logic [127:0] sram_read_data
);

  logic         word_pending;
  logic [7:0]   read_address;
  logic [2:0]   read_slot;
  logic [10:0]  read_entry;
  logic [127:0] word;
  logic [127:0] merged_word;
  logic [127:0] slot_mask;
  logic         word_clk;

  logic         write_valid;
  logic [7:0]   write_address;
  logic [127:0] write_data;

  logic [2:0]   lookup_slot_held;

  // Share the single port: end-step reads on header edges, writes and
  // lookups on step edges, at most one of them on any edge
  assign sram_enable     = end_read | write_valid | lookup_read;
  assign sram_write      = write_valid;
  assign sram_write_data = write_data;

  always_comb begin
    sram_address = lookup_address;
    if (end_read) begin
      sram_address = end_address;
    end else if (write_valid) begin
      sram_address = write_address;
    end
  end

  // Take the word, forwarding the write still in flight to it, and replace
  // the entry's slot, each slot being {5'd0, first cell, cell count}
  assign word = (write_valid && (write_address == read_address)) ? write_data : sram_read_data;

  // Merge through a mask and a shift, not an indexed part select. Yosys
  // writes that select as a read from a negative base, which Verilator
  // returns as zeros.
  assign slot_mask   = 128'hffff << {read_slot, 4'd0};
  assign merged_word = (word & ~slot_mask) | (128'({5'd0, read_entry}) << {read_slot, 4'd0});

  always_ff @(posedge clk) begin
    if (rst) begin
      word_pending <= 1'b0;
      write_valid  <= 1'b0;
    end else begin
      word_pending <= end_read;
      write_valid  <= end_enter;
    end
  end

  always_ff @(posedge clk) begin
    if (end_read) begin
      read_address <= end_address;
      read_slot    <= end_slot;
      read_entry   <= end_entry;
    end
    if (lookup_read) begin
      lookup_slot_held <= lookup_slot;
    end
  end

  // Hold the merged word from its arrival; the decision then only sets the write enable
  fh_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_pending),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    write_address <= read_address;
    write_data    <= merged_word;
  end

  // First cell and cell count of the slot, valid in the cycle after its read
  assign lookup_cell  = sram_read_data[16*lookup_slot_held+4 +: 7];
  assign lookup_cells = sram_read_data[16*lookup_slot_held +: 3];

endmodule
