// Functional model of the kit's two-port SRAMs, with stored-bit upsets on request

// The testbench asks for an upset through this package, and every model
// instance whose hierarchical name contains the given text flips the bit.
package srp_sram_upset;

  typedef struct {
    string instance_text;
    int    address;
    int    bit_index;
  } upset_t;

  upset_t requests[$];
  int requested = 0;
  int applied = 0;

  function automatic void request(string instance_text, int address, int bit_index);
    upset_t entry;
    entry.instance_text = instance_text;
    entry.address = address;
    entry.bit_index = bit_index;
    requests.push_back(entry);
    requested++;
  endfunction

endpackage

module srp_sram_2p_array #(
  parameter int ADDRESS_BITS = 9
) (
  input  logic                    A_CLK,
  input  logic                    A_MEN,
  input  logic                    A_WEN,
  input  logic                    A_REN,
  input  logic [ADDRESS_BITS-1:0] A_ADDR,
  input  logic [31:0]             A_DIN,
  output logic [31:0]             A_DOUT,
  input  logic [31:0]             A_BM,
  input  logic                    A_BIST_CLK,
  input  logic                    A_BIST_EN,
  input  logic                    A_BIST_MEN,
  input  logic                    A_BIST_WEN,
  input  logic                    A_BIST_REN,
  input  logic [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input  logic [31:0]             A_BIST_DIN,
  input  logic [31:0]             A_BIST_BM,
  input  logic                    B_CLK,
  input  logic                    B_MEN,
  input  logic                    B_WEN,
  input  logic                    B_REN,
  input  logic [ADDRESS_BITS-1:0] B_ADDR,
  input  logic [31:0]             B_DIN,
  output logic [31:0]             B_DOUT,
  input  logic [31:0]             B_BM,
  input  logic                    B_BIST_CLK,
  input  logic                    B_BIST_EN,
  input  logic                    B_BIST_MEN,
  input  logic                    B_BIST_WEN,
  input  logic                    B_BIST_REN,
  input  logic [ADDRESS_BITS-1:0] B_BIST_ADDR,
  input  logic [31:0]             B_BIST_DIN,
  input  logic [31:0]             B_BIST_BM
);

  localparam int WORDS = 2 ** ADDRESS_BITS;

  logic [31:0] memory [WORDS];
  logic [31:0] a_read;
  logic [31:0] b_read;

  // BIST select
  wire                    a_clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire                    a_enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire                    a_write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire                    a_read_on = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [ADDRESS_BITS-1:0] a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0]             a_data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0]             a_mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire                    b_clock   = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire                    b_enable  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire                    b_write   = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire                    b_read_on = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [ADDRESS_BITS-1:0] b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0]             b_data    = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [31:0]             b_mask    = B_BIST_EN ? B_BIST_BM   : B_BM;

  // A write with the read enable also high returns the word just written.
  always @(posedge a_clock) begin
    if (a_enable && a_write) begin
      memory[a_address] <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
      if (a_read_on) a_read <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
    end else if (a_enable && a_read_on) begin
      a_read <= memory[a_address];
    end
  end

  always @(posedge b_clock) begin
    if (b_enable && b_write) begin
      memory[b_address] <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
      if (b_read_on) b_read <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
    end else if (b_enable && b_read_on) begin
      b_read <= memory[b_address];
    end
  end

  assign A_DOUT = a_read;
  assign B_DOUT = b_read;

  // upsets
  function automatic bit name_contains(string name, string text);
    if (text.len() == 0) return 0;
    for (int i = 0; i + text.len() <= name.len(); i++) begin
      if (name.substr(i, i + text.len() - 1) == text) return 1;
    end
    return 0;
  endfunction

  string instance_name;
  int requests_seen = 0;

  initial instance_name = $sformatf("%m");

  always @(srp_sram_upset::requested) begin
    while (requests_seen < srp_sram_upset::requested) begin
      srp_sram_upset::upset_t entry;
      entry = srp_sram_upset::requests[requests_seen];
      requests_seen++;
      if (name_contains(instance_name, entry.instance_text) && entry.address < WORDS) begin
        memory[entry.address][entry.bit_index] = ~memory[entry.address][entry.bit_index];
        srp_sram_upset::applied++;
      end
    end
  end

endmodule
