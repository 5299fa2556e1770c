// Behavioural model of the 256x32 activation bank macro, with an optional stuck cell for MBIST runs.
module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 32;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;
  parameter corrupt_mem_on_X_p = 1;

  output reg [BITS-1:0]   rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  // STUCK CELL
  // The bench names faulty macros in npu_tb_pkg. The list is read again whenever it changes, and
  // the cell is forced on every read, so contents written before the fault still show it.
  integer fault_changes = -1;
  integer fault_bit = -1;
  integer fault_word = 0;
  reg     fault_value = 1'b0;

  function [BITS-1:0] stored(input [BITS-1:0] word, input [ADDR_WIDTH-1:0] address);
    stored = word;
    if (fault_bit >= 0 && fault_bit < BITS && address == fault_word) stored[fault_bit] = fault_value;
  endfunction

  integer j;

  always @(posedge clk) begin
    if (fault_changes != npu_tb_pkg::sram_fault_changes) begin
      fault_changes = npu_tb_pkg::sram_fault_changes;
      fault_bit = npu_tb_pkg::sram_fault_bit($sformatf("%m"), fault_word, fault_value);
    end

    if (ce_in) begin
      if (corrupt_mem_on_X_p && ((^we_in === 1'bx) || (^addr_in === 1'bx))) begin
        for (j = 0; j < WORD_DEPTH; j = j + 1) mem[j] <= {BITS{1'bx}};
        rd_out <= {BITS{1'bx}};
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= stored(wd_in, addr_in);
      end else begin
        rd_out <= stored(mem[addr_in], addr_in);
      end
    end else begin
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
