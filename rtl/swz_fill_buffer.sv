// -----------------------------------------------------------------------------
// swz_fill_buffer.sv : fill port and 64-line fill buffer
// -----------------------------------------------------------------------------
module swz_fill_buffer (
  input  logic         clk,
  input  logic         rst_n,

  // Fill port
  input  logic         fill_valid,
  input  logic [511:0] fill_data,
  output logic         fill_ready,

  // Fill engine
  input  logic         read_enable,
  output logic         line_available,
  output logic [511:0] line_data,
  output logic [6:0]   level
);

  localparam int LINES = swz_pkg::FILL_LINES;

  logic accept;

  assign accept = fill_valid & fill_ready;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  logic         input_valid;
  logic [511:0] input_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  // The data register loads in every cycle and is read only where
  // input_valid marks an accepted line. An enable here became a clock gate
  // whose enable came from fill_valid through the port budget, and the gate's
  // early clock left that path 35 ps short at SS after the top's tree.
  always_ff @(posedge clk) begin
    input_data <= fill_data;
  end

  // ---------------------------------------------------------------------------
  // Pointers, level and ready
  // ---------------------------------------------------------------------------
  // The pointers count lines written to and read from the macros. The level
  // counts every accepted line, the one in the input register included, so
  // it is their difference plus input_valid, all from registers. fill_ready
  // is registered, so it is decided for the worst case of this cycle's
  // accept, which enters only the last mux: fill_valid, late from the port
  // budget, reaches nothing but that mux and input_valid.
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic       room_if_accept;
  logic       room_if_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      write_pointer <= write_pointer + 7'(input_valid);
      read_pointer  <= read_pointer + 7'(read_enable);
    end
  end

  assign level          = write_pointer - read_pointer + 7'(input_valid);
  assign room_if_idle   = (level < 7'(LINES)) | read_enable;
  assign room_if_accept = (level < 7'(LINES - 1)) | ((level == 7'(LINES - 1)) & read_enable);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= accept ? room_if_accept : room_if_idle;
    end
  end

  // A line is readable from the edge after its write
  assign line_available = write_pointer != read_pointer;

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  logic [511:0] macro_data;

  for (genvar m = 0; m < 8; m++) begin : g_slice
    swz_rf64x64 u_rf (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_pointer[5:0]),
      .read_data     (macro_data[64*m+:64]),
      .write_enable  (input_valid),
      .write_address (write_pointer[5:0]),
      .write_data    (input_data[64*m+:64])
    );
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  logic read_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_taken) begin
      line_data <= macro_data;
    end
  end

endmodule
