// -----------------------------------------------------------------------------
// swz_store.sv : 512-entry descriptor store in two macros
// -----------------------------------------------------------------------------
module swz_store (
  input  logic        clk,

  // Command port, from the sequencer's registers
  input  logic        command_read,
  input  logic [8:0]  command_index,

  // APB store cycle
  input  logic        access_grant,
  input  logic        access_write,
  input  logic [8:0]  access_index,
  input  logic [63:0] access_data,

  output logic [63:0] read_data
);

  // ---------------------------------------------------------------------------
  // Macro pins
  // ---------------------------------------------------------------------------
  logic [7:0]  address;
  logic [1:0]  enable;
  logic        write;
  logic        upper;

  assign address   = command_read ? command_index[7:0] : access_index[7:0];
  assign enable[0] = command_read ? ~command_index[8] : access_grant & ~access_index[8];
  assign enable[1] = command_read ?  command_index[8] : access_grant &  access_index[8];
  assign write     = access_grant & access_write;
  assign upper     = command_read ? command_index[8] : access_index[8];

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  logic [63:0] lower_data;
  logic [63:0] upper_data;

  swz_ram256x64 u_ram_0 (
    .clk        (clk),
    .enable     (enable[0]),
    .write      (write),
    .address    (address),
    .write_data (access_data),
    .read_data  (lower_data)
  );

  swz_ram256x64 u_ram_1 (
    .clk        (clk),
    .enable     (enable[1]),
    .write      (write),
    .address    (address),
    .write_data (access_data),
    .read_data  (upper_data)
  );

  // ---------------------------------------------------------------------------
  // Read select
  // ---------------------------------------------------------------------------
  logic read_upper;

  always_ff @(posedge clk) begin
    if (command_read || access_grant) begin
      read_upper <= upper;
    end
  end

  assign read_data = read_upper ? upper_data : lower_data;

endmodule
