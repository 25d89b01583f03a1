// Bank SRAM with its read address and capture registers

// Synthesis preprocesses every file on its own, so the package's default is repeated here.
`ifndef SRP_PERIODS
`define SRP_PERIODS 128
`endif

// SRAM wrapper by number of sample periods
`define SRP_BANK_SRAM_128 srp_sram_2p512x32
`define SRP_BANK_SRAM_256 srp_sram_2p1024x32
`define SRP_BANK_SRAM(periods) `SRP_BANK_SRAM_``periods

module srp_bank
  import srp_pkg::*;
(
  input  logic                         clk,
  input  logic                         clk_macro,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         write_enable,
  input  logic [BANK_ADDRESS_BITS-1:0] write_address,
  input  logic [31:0]                  write_data,
  input  logic                         read_enable,
  input  logic [BANK_ADDRESS_BITS-1:0] read_address,
  output logic [31:0]                  read_data
);

  logic                         read_valid;
  logic [BANK_ADDRESS_BITS-1:0] read_address_register;
  logic                         macro_read;
  logic [31:0]                  macro_data;
  logic                         address_clock;
  logic                         capture_clock;

  // read address register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      macro_read <= 1'b0;
    end else begin
      read_valid <= read_enable;
      macro_read <= read_valid;
    end
  end

  srp_clock_gate u_address_clock_gate (
    .clk        (clk),
    .enable     (read_enable),
    .test_enable(scan_en),
    .gated_clk  (address_clock)
  );

  always_ff @(posedge address_clock) begin
    read_address_register <= read_address;
  end

  // macro
  // The wrapper is chosen by the preprocessor and not by a generate block, because a generate scope
  // would rename the macro instance and its nets in the netlist of every level.
  `SRP_BANK_SRAM(`SRP_PERIODS) u_sram (
    .a_clk    (clk_macro),
    .a_write  (write_enable),
    .a_address(write_address),
    .a_data   (write_data),
    .b_clk    (clk_macro),
    .b_read   (read_valid),
    .b_address(read_address_register),
    .b_data   (macro_data)
  );

  // capture straight from the macro output, since its clock-to-output leaves little of the cycle
  srp_clock_gate u_capture_clock_gate (
    .clk        (clk),
    .enable     (macro_read),
    .test_enable(scan_en),
    .gated_clk  (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    read_data <= macro_data;
  end

endmodule
