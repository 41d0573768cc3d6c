// -----------------------------------------------------------------------------
// lomond_swz.sv : operand swizzle network, top level
// -----------------------------------------------------------------------------
module lomond_swz (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          preset_n,

  output logic [2047:0] row_data,
  output logic [3:0]    row_valid,

  input  logic          fill_valid,
  input  logic [511:0]  fill_data,
  output logic          fill_ready,

  input  logic          cmd_valid,
  input  logic [63:0]   cmd_data,
  output logic          cmd_ready,

  input  logic [12:0]   apb_paddr,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [36:0]   scan_in,
  output logic [36:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------
  logic core_reset_n;
  logic apb_reset_n;
  logic core_reset_pclk_n;
  logic apb_reset_clk_n;

  swz_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n)
  );

  swz_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .reset_in_n  (preset_n),
    .reset_out_n (apb_reset_n)
  );

  swz_reset_sync u_core_reset_pclk_sync (
    .clk         (pclk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_pclk_n)
  );

  swz_reset_sync u_apb_reset_clk_sync (
    .clk         (clk),
    .reset_in_n  (preset_n),
    .reset_out_n (apb_reset_clk_n)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  logic        command_read;
  logic [8:0]  command_index;
  logic        store_request;
  logic        store_grant;
  logic [63:0] store_read_data;
  logic [3:0]  desc_load;
  logic [3:0]  flush_load;
  logic [3:0]  credit_busy;
  logic [3:0]  desc_done;
  logic [3:0]  part_busy;
  logic        fill_push;
  logic [1:0]  fill_part;
  logic [6:0]  fill_first;
  logic [6:0]  fill_last;
  logic [2:0]  fill_count;
  logic        fill_pop;
  logic        fill_idle;
  logic [3:0]  status_part_busy;
  logic        status_fill_busy;
  logic        status_fence_wait;
  logic        op3_event;
  logic        bad_cmd_event;

  swz_seq u_seq (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .cmd_valid         (cmd_valid),
    .cmd_data          (cmd_data),
    .cmd_ready         (cmd_ready),
    .command_read      (command_read),
    .command_index     (command_index),
    .store_request     (store_request),
    .store_grant       (store_grant),
    .store_op          (store_read_data[1:0]),
    .desc_load         (desc_load),
    .flush_load        (flush_load),
    .credit_busy       (credit_busy),
    .desc_done         (desc_done),
    .part_busy         (part_busy),
    .fill_push         (fill_push),
    .fill_part         (fill_part),
    .fill_first        (fill_first),
    .fill_last         (fill_last),
    .fill_count        (fill_count),
    .fill_pop          (fill_pop),
    .fill_idle         (fill_idle),
    .status_part_busy  (status_part_busy),
    .status_fill_busy  (status_fill_busy),
    .status_fence_wait (status_fence_wait),
    .op3_event         (op3_event),
    .bad_cmd_event     (bad_cmd_event)
  );

  // ---------------------------------------------------------------------------
  // Descriptor store
  // ---------------------------------------------------------------------------
  logic [8:0]  store_index;
  logic        store_write;
  logic [63:0] store_write_data;

  swz_store u_store (
    .clk           (clk),
    .command_read  (command_read),
    .command_index (command_index),
    .access_grant  (store_grant),
    .access_write  (store_write),
    .access_index  (store_index),
    .access_data   (store_write_data),
    .read_data     (store_read_data)
  );

  // ---------------------------------------------------------------------------
  // Fill buffer and fill engine
  // ---------------------------------------------------------------------------
  logic         fill_read;
  logic         fill_available;
  logic [511:0] fill_line_data;
  logic [6:0]   fill_level;
  logic [3:0]   fill_load;
  logic [6:0]   fill_line;
  logic [3:0]   fill_wake;

  swz_fill_buffer u_fill_buffer (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .fill_valid     (fill_valid),
    .fill_data      (fill_data),
    .fill_ready     (fill_ready),
    .read_enable    (fill_read),
    .line_available (fill_available),
    .line_data      (fill_line_data),
    .level          (fill_level)
  );

  swz_fill_engine u_fill_engine (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .push           (fill_push),
    .push_part      (fill_part),
    .push_first     (fill_first),
    .push_last      (fill_last),
    .queue_count    (fill_count),
    .pop            (fill_pop),
    .line_available (fill_available),
    .read_enable    (fill_read),
    .line_load      (fill_load),
    .line_address   (fill_line),
    .part_wake      (fill_wake),
    .idle           (fill_idle)
  );

  // ---------------------------------------------------------------------------
  // APB crossing and registers
  // ---------------------------------------------------------------------------
  logic        apb_request;
  logic        apb_acknowledge;
  logic [12:2] apb_held_address;
  logic        apb_held_write;
  logic [31:0] apb_held_wdata;
  logic [31:0] apb_response_data;
  logic        apb_response_error;
  logic        gate_off;

  swz_apb u_apb (
    .pclk           (pclk),
    .apb_reset_n    (apb_reset_n),
    .core_reset_n   (core_reset_pclk_n),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (apb_request),
    .acknowledge    (apb_acknowledge),
    .held_address   (apb_held_address),
    .held_write     (apb_held_write),
    .held_wdata     (apb_held_wdata),
    .response_data  (apb_response_data),
    .response_error (apb_response_error)
  );

  swz_apb_regs u_apb_regs (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .apb_reset_n      (apb_reset_clk_n),
    .request          (apb_request),
    .acknowledge      (apb_acknowledge),
    .held_address     (apb_held_address),
    .held_write       (apb_held_write),
    .held_wdata       (apb_held_wdata),
    .response_data    (apb_response_data),
    .response_error   (apb_response_error),
    .store_request    (store_request),
    .store_grant      (store_grant),
    .store_index      (store_index),
    .store_write      (store_write),
    .store_write_data (store_write_data),
    .store_read_data  (store_read_data),
    .gate_off         (gate_off),
    .part_busy        (status_part_busy),
    .fill_busy        (status_fill_busy),
    .fence_wait       (status_fence_wait),
    .fill_level       (fill_level),
    .op3_event        (op3_event),
    .bad_cmd_event    (bad_cmd_event)
  );

  // ---------------------------------------------------------------------------
  // Interface groups and partitions
  // ---------------------------------------------------------------------------
  logic [3:0]         part_clk;
  logic [3:0]         part_rst_n;
  logic [3:0]         part_desc_valid;
  logic [3:0][39:0]   part_desc_data;
  logic [3:0]         part_flush;
  logic [3:0]         part_wr_en;
  logic [3:0][6:0]    part_wr_line;
  logic [3:0][511:0]  part_wr_data;
  logic [3:0]         part_wake;

  assign part_wake = {4{gate_off}} | credit_busy | fill_wake;

  swz_dispatch u_dispatch_0 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .test_mode  (test_mode),
    .desc_load  (desc_load[0]),
    .desc_in    (store_read_data[39:0]),
    .flush_load (flush_load[0]),
    .fill_load  (fill_load[0]),
    .fill_line  (fill_line),
    .fill_data  (fill_line_data),
    .wake       (part_wake[0]),
    .part_clk   (part_clk[0]),
    .part_rst_n (part_rst_n[0]),
    .desc_valid (part_desc_valid[0]),
    .desc_data  (part_desc_data[0]),
    .flush      (part_flush[0]),
    .wr_en      (part_wr_en[0]),
    .wr_line    (part_wr_line[0]),
    .wr_data    (part_wr_data[0]),
    .busy       (part_busy[0])
  );

  swz_part u_part_0 (
    .clk        (part_clk[0]),
    .rst_sync_n (part_rst_n[0]),
    .desc_valid (part_desc_valid[0]),
    .desc_data  (part_desc_data[0]),
    .flush      (part_flush[0]),
    .desc_done  (desc_done[0]),
    .busy       (part_busy[0]),
    .wr_en      (part_wr_en[0]),
    .wr_line    (part_wr_line[0]),
    .wr_data    (part_wr_data[0]),
    .row_data   (row_data[511:0]),
    .row_valid  (row_valid[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0])
  );

  swz_dispatch u_dispatch_1 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .test_mode  (test_mode),
    .desc_load  (desc_load[1]),
    .desc_in    (store_read_data[39:0]),
    .flush_load (flush_load[1]),
    .fill_load  (fill_load[1]),
    .fill_line  (fill_line),
    .fill_data  (fill_line_data),
    .wake       (part_wake[1]),
    .part_clk   (part_clk[1]),
    .part_rst_n (part_rst_n[1]),
    .desc_valid (part_desc_valid[1]),
    .desc_data  (part_desc_data[1]),
    .flush      (part_flush[1]),
    .wr_en      (part_wr_en[1]),
    .wr_line    (part_wr_line[1]),
    .wr_data    (part_wr_data[1]),
    .busy       (part_busy[1])
  );

  swz_part u_part_1 (
    .clk        (part_clk[1]),
    .rst_sync_n (part_rst_n[1]),
    .desc_valid (part_desc_valid[1]),
    .desc_data  (part_desc_data[1]),
    .flush      (part_flush[1]),
    .desc_done  (desc_done[1]),
    .busy       (part_busy[1]),
    .wr_en      (part_wr_en[1]),
    .wr_line    (part_wr_line[1]),
    .wr_data    (part_wr_data[1]),
    .row_data   (row_data[1023:512]),
    .row_valid  (row_valid[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8])
  );

  swz_dispatch u_dispatch_2 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .test_mode  (test_mode),
    .desc_load  (desc_load[2]),
    .desc_in    (store_read_data[39:0]),
    .flush_load (flush_load[2]),
    .fill_load  (fill_load[2]),
    .fill_line  (fill_line),
    .fill_data  (fill_line_data),
    .wake       (part_wake[2]),
    .part_clk   (part_clk[2]),
    .part_rst_n (part_rst_n[2]),
    .desc_valid (part_desc_valid[2]),
    .desc_data  (part_desc_data[2]),
    .flush      (part_flush[2]),
    .wr_en      (part_wr_en[2]),
    .wr_line    (part_wr_line[2]),
    .wr_data    (part_wr_data[2]),
    .busy       (part_busy[2])
  );

  swz_part u_part_2 (
    .clk        (part_clk[2]),
    .rst_sync_n (part_rst_n[2]),
    .desc_valid (part_desc_valid[2]),
    .desc_data  (part_desc_data[2]),
    .flush      (part_flush[2]),
    .desc_done  (desc_done[2]),
    .busy       (part_busy[2]),
    .wr_en      (part_wr_en[2]),
    .wr_line    (part_wr_line[2]),
    .wr_data    (part_wr_data[2]),
    .row_data   (row_data[1535:1024]),
    .row_valid  (row_valid[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16])
  );

  swz_dispatch u_dispatch_3 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .test_mode  (test_mode),
    .desc_load  (desc_load[3]),
    .desc_in    (store_read_data[39:0]),
    .flush_load (flush_load[3]),
    .fill_load  (fill_load[3]),
    .fill_line  (fill_line),
    .fill_data  (fill_line_data),
    .wake       (part_wake[3]),
    .part_clk   (part_clk[3]),
    .part_rst_n (part_rst_n[3]),
    .desc_valid (part_desc_valid[3]),
    .desc_data  (part_desc_data[3]),
    .flush      (part_flush[3]),
    .wr_en      (part_wr_en[3]),
    .wr_line    (part_wr_line[3]),
    .wr_data    (part_wr_data[3]),
    .busy       (part_busy[3])
  );

  swz_part u_part_3 (
    .clk        (part_clk[3]),
    .rst_sync_n (part_rst_n[3]),
    .desc_valid (part_desc_valid[3]),
    .desc_data  (part_desc_data[3]),
    .flush      (part_flush[3]),
    .desc_done  (desc_done[3]),
    .busy       (part_busy[3]),
    .wr_en      (part_wr_en[3]),
    .wr_line    (part_wr_line[3]),
    .wr_data    (part_wr_data[3]),
    .row_data   (row_data[2047:1536]),
    .row_valid  (row_valid[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );

  // The top's own chains are stitched after placement
  assign scan_out[36:32] = '0;

endmodule
