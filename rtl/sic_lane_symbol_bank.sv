// One symbol buffer SRAM; symbol writes go ahead of pass reads
module sic_lane_symbol_bank (
  input  logic        clk,

  input  logic        write_valid,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,

  input  logic        read_valid,
  input  logic [7:0]  read_addr,
  output logic        read_ready,
  output logic [31:0] read_data
);

  assign read_ready = !write_valid;

  sram_sp_256x32 u_ram (
    .clk(clk),
    .enable(write_valid || read_valid),
    .write(write_valid),
    .addr(write_valid ? write_addr : read_addr),
    .write_data(write_data),
    .read_data(read_data)
  );

endmodule
