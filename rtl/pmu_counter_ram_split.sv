// Counter SRAM of one bank built from two 256x32 macros, held disabled during scan shift
// The stall count (bits 31:0) sits in the low macro and bits 63:32 in the high one. Both take
// the same address, enables and clock, so the wrapper reads and writes all 64 bits in one
// cycle, as the single 256x64 macro does.
module pmu_counter_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic enable;

  assign enable = chip_enable & ~scan_en;

  fakeram7_256x32 u_ram_low (
    .rd_out  (read_data[31:0]),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data[31:0]),
    .clk     (clk),
    .ce_in   (enable)
  );

  fakeram7_256x32 u_ram_high (
    .rd_out  (read_data[63:32]),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data[63:32]),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
