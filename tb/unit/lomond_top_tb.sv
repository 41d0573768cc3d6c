// -----------------------------------------------------------------------------
// lomond_top_tb.sv : unit testbench of the top level
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module lomond_top_tb;

  import swz_pkg::*;

  localparam int LATENCY = 6 + BENES_RANKS;
  localparam int CREDITS = QUEUE_DEPTH + 1;

  // ---------------------------------------------------------------------------
  // Clocks and ports
  // ---------------------------------------------------------------------------
  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          preset_n = 1'b0;
  logic [2047:0] row_data;
  logic [3:0]    row_valid;
  logic          fill_valid = 1'b0;
  logic [511:0]  fill_data = '0;
  logic          fill_ready;
  logic          cmd_valid = 1'b0;
  logic [63:0]   cmd_data = '0;
  logic          cmd_ready;
  logic [12:0]   apb_paddr = '0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [36:0]   scan_in = '0;
  logic [36:0]   scan_out;

  always #0.5 clk = ~clk;
  always #5.0 pclk = ~pclk;

  lomond_swz dut (.*);

  int errors = 0;
  int unsigned cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ns: %s", $time, message);
  endtask

  // ---------------------------------------------------------------------------
  // Command and descriptor formats
  // ---------------------------------------------------------------------------
  function automatic logic [63:0] make_desc(input logic [1:0] op, input logic [9:0] base,
                                            input logic [9:0] step, input logic [4:0] amount,
                                            input logic [4:0] amount_step, input logic [7:0] count);
    return {24'd0, count, amount_step, amount, step, base, op};
  endfunction

  function automatic logic [63:0] permute_cmd(input int index, input logic [3:0] mask);
    logic [63:0] command;
    command        = '0;
    command[8:0]   = 9'(index);
    command[19:16] = mask;
    return command;
  endfunction

  function automatic logic [63:0] fill_cmd(input int part, input int first, input int count);
    logic [63:0] command;
    command        = '0;
    command[63:62] = CMD_FILL;
    command[6:0]   = 7'(first);
    command[14:8]  = 7'(count - 1);
    command[17:16] = 2'(part);
    return command;
  endfunction

  function automatic logic [63:0] fence_cmd(input logic [3:0] mask, input logic fill);
    logic [63:0] command;
    command        = '0;
    command[63:62] = CMD_FENCE;
    command[19:16] = mask;
    command[20]    = fill;
    return command;
  endfunction

  // ---------------------------------------------------------------------------
  // Reference of stored lines and slices
  // ---------------------------------------------------------------------------
  logic [511:0] line_model [4][128];
  logic [63:0]  store_model [512];

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int w = 0; w < 16; w++) begin
      line[32*w+:32] = $urandom;
    end
    return line;
  endfunction

  function automatic logic [511:0] expected_slice(input int part, input logic [39:0] desc, input int k);
    logic [9:0]   window;
    logic [4:0]   amount;
    logic [15:0]  lanes [32];
    logic [511:0] result;
    int           line;
    int           quad;
    int           lane;
    int           source;
    int           c;
    int           columns;
    int           rows;

    window = desc[11:2] + 10'(k) * desc[21:12];
    amount = desc[26:22] + 5'(k) * desc[31:27];
    line   = int'(window[9:3]);
    quad   = int'(window[2:0]);
    for (int j = 0; j < 32; j++) begin
      lane     = 4 * quad + j;
      lanes[j] = (lane < 32) ? line_model[part][line][16*lane+:16]
                             : line_model[part][(line + 1) % 128][16*(lane-32)+:16];
    end
    for (int i = 0; i < 32; i++) begin
      case (desc[1:0])
        OP_SHIFT: begin
          source          = i + int'(amount);
          result[16*i+:16] = (source < 32) ? lanes[source] : 16'd0;
        end
        OP_STRIDE: begin
          c                = 1 + int'(amount) % 4;
          columns          = 1 << c;
          rows             = 32 / columns;
          result[16*i+:16] = lanes[(i % rows) * columns + i / rows];
        end
        default: begin
          result[16*i+:16] = lanes[(i + int'(amount)) % 32];
        end
      endcase
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Command driver
  // ---------------------------------------------------------------------------
  logic [63:0]  command_queue [$];
  logic [511:0] expected_rows [4][$];
  int unsigned  expected_first [4][$];
  logic [39:0]  expected_dispatch [4][$];
  int unsigned  expected_dispatch_cycle [4][$];
  int           accepted = 0;
  int unsigned  first_accept_cycle;
  int unsigned  last_accept_cycle;
  int           accept_gaps = 0;
  int           worst_latency = 0;
  int           best_latency = 1000;

  always @(negedge clk) begin
    cmd_valid <= command_queue.size() != 0;
    if (command_queue.size() != 0) begin
      cmd_data <= command_queue[0];
    end
  end

  always @(posedge clk) begin
    logic [63:0] command;
    logic [39:0] desc;
    if (cmd_valid && cmd_ready) begin
      command = command_queue.pop_front();
      if (accepted != 0 && cycle != last_accept_cycle + 1) begin
        accept_gaps++;
      end
      if (accepted == 0) begin
        first_accept_cycle = cycle;
      end
      accepted++;
      last_accept_cycle = cycle;
      if (command[63:62] == CMD_PERMUTE) begin
        desc = store_model[command[8:0]][39:0];
        for (int p = 0; p < 4; p++) begin
          if (command[16+p]) begin
            expected_dispatch[p].push_back(desc);
            expected_dispatch_cycle[p].push_back(cycle + 2);
            for (int k = 0; k <= int'(desc[39:32]); k++) begin
              expected_rows[p].push_back(expected_slice(p, desc, k));
              expected_first[p].push_back(k == 0 ? cycle : 0);
            end
          end
        end
      end
    end
  end

  task automatic clear_accept_stats();
    accepted    = 0;
    accept_gaps = 0;
  endtask

  task automatic wait_commands_taken();
    int guard;
    guard = 0;
    while (command_queue.size() != 0 && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 20000) begin
      fail("commands not accepted");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Fill driver
  // ---------------------------------------------------------------------------
  logic [511:0] fill_queue [$];
  int           fill_accepted = 0;
  int unsigned  fill_first_accept;
  int unsigned  fill_last_accept;
  int           fill_gaps = 0;
  logic         fill_enable = 1'b1;
  logic [511:0] loose_lines [$];

  always @(negedge clk) begin
    fill_valid <= (fill_queue.size() != 0) && fill_enable;
    if (fill_queue.size() != 0) begin
      fill_data <= fill_queue[0];
    end
  end

  always @(posedge clk) begin
    if (fill_valid && fill_ready) begin
      void'(fill_queue.pop_front());
      if (fill_accepted != 0 && cycle != fill_last_accept + 1) begin
        fill_gaps++;
      end
      if (fill_accepted == 0) begin
        fill_first_accept = cycle;
      end
      fill_accepted++;
      fill_last_accept = cycle;
    end
  end

  // Lines go to the model when their FILL is queued, which is safe because
  // every read of a filled line is ordered after it by a FENCE
  task automatic fill_lines(input int part, input int first, input int count, input logic data_first);
    logic [511:0] lines [$];
    for (int n = 0; n < count; n++) begin
      lines.push_back(random_line());
      line_model[part][(first + n) % 128] = lines[n];
    end
    if (data_first) begin
      foreach (lines[n]) fill_queue.push_back(lines[n]);
      command_queue.push_back(fill_cmd(part, first, count));
    end else begin
      command_queue.push_back(fill_cmd(part, first, count));
      foreach (lines[n]) fill_queue.push_back(lines[n]);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------
  // Rows, dispatch registers and fill bus are sampled on the falling edge, so
  // a value seen there was loaded at edge cycle - 1.
  int unsigned row_first [4];
  int unsigned row_last [4];
  int          row_count [4];
  int          row_errors = 0;
  int unsigned fill_bus_first;
  int          fill_bus_count = 0;
  int unsigned fill_bus_last;
  int          fill_bus_gaps = 0;
  logic        checking_rows = 1'b1;

  always @(negedge clk) begin
    logic [511:0] expected;
    int unsigned  first;
    int           latency;
    for (int p = 0; p < 4; p++) begin
      if (row_valid[p] && checking_rows) begin
        if (expected_rows[p].size() == 0) begin
          fail($sformatf("unexpected row on partition %0d", p));
        end else begin
          expected = expected_rows[p].pop_front();
          first    = expected_first[p].pop_front();
          // Every mismatch counts, the first few are printed
          if (row_data[512*p+:512] !== expected) begin
            row_errors++;
            if (row_errors < 5) begin
              fail($sformatf("row mismatch on partition %0d", p));
            end else begin
              errors++;
            end
          end
          if (first != 0) begin
            latency = int'(cycle - 1 - first);
            if (latency > worst_latency) worst_latency = latency;
            if (latency < best_latency) best_latency = latency;
          end
        end
        if (row_count[p] == 0) begin
          row_first[p] = cycle - 1;
        end
        row_count[p]++;
        row_last[p] = cycle - 1;
      end
      if (dut.part_desc_valid[p]) begin
        if (expected_dispatch[p].size() == 0) begin
          fail($sformatf("unexpected dispatch on partition %0d", p));
        end else begin
          if (dut.part_desc_data[p] !== expected_dispatch[p].pop_front()) begin
            fail($sformatf("dispatch descriptor wrong on partition %0d", p));
          end
          if (cycle - 1 != expected_dispatch_cycle[p].pop_front()) begin
            fail($sformatf("dispatch not two edges after accept on partition %0d", p));
          end
        end
      end
    end
    if (dut.part_wr_en != '0) begin
      if (fill_bus_count != 0 && cycle - 1 != fill_bus_last + 1) begin
        fill_bus_gaps++;
      end
      if (fill_bus_count == 0) begin
        fill_bus_first = cycle - 1;
      end
      fill_bus_count++;
      fill_bus_last = cycle - 1;
    end
  end

  task automatic clear_row_stats();
    for (int p = 0; p < 4; p++) begin
      row_count[p] = 0;
    end
    fill_bus_count = 0;
    fill_bus_gaps  = 0;
  endtask

  task automatic wait_rows_done();
    int guard;
    guard = 0;
    while (guard < 20000 && (expected_rows[0].size() + expected_rows[1].size()
                             + expected_rows[2].size() + expected_rows[3].size()) != 0) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 20000) begin
      fail("rows missing");
    end
    repeat (4) @(posedge clk);
  endtask

  // Store cycles waited by APB accesses, grant cycle included
  int store_waiting = 0;
  int store_wait_max = 0;

  always @(posedge clk) begin
    if (dut.store_request) begin
      store_waiting++;
      if (dut.store_grant) begin
        if (store_waiting > store_wait_max) store_wait_max = store_waiting;
        store_waiting = 0;
      end
    end
  end

  // Root gates, sampled on the rising edge that the enable lets through
  logic [3:0] gate_open;
  int         open_edges [4];
  logic [3:0] needs_edge = '0;

  assign gate_open = {dut.u_dispatch_3.gate_enable, dut.u_dispatch_2.gate_enable,
                      dut.u_dispatch_1.gate_enable, dut.u_dispatch_0.gate_enable};

  always @(posedge clk) begin
    logic transfer;
    for (int p = 0; p < 4; p++) begin
      transfer = dut.part_desc_valid[p] | dut.part_flush[p] | dut.part_wr_en[p];
      if (gate_open[p]) begin
        open_edges[p]++;
      end else begin
        if (row_valid[p] || dut.part_busy[p] || dut.desc_done[p]) begin
          fail($sformatf("gate of partition %0d closed while active", p));
        end
        if (transfer || needs_edge[p]) begin
          fail($sformatf("gate of partition %0d closed on a transfer", p));
        end
      end
      needs_edge[p] = transfer;
    end
  end

  task automatic clear_open_edges();
    for (int p = 0; p < 4; p++) begin
      open_edges[p] = 0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------
  int apb_cycles_max = 0;
  int apb_cycles_min = 1000;

  // Returns early, with ended low, if preset_n asserts during the access
  task automatic apb_access(input logic write, input logic [12:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output logic ended);
    int cycles;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_paddr   = address;
    apb_pwrite  = write;
    apb_pwdata  = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    cycles      = 0;
    ended       = 1'b0;
    rdata       = '0;
    error       = 1'b0;
    while (!ended && preset_n && cycles < 100) begin
      @(posedge pclk);
      cycles++;
      if (apb_pready) begin
        ended = 1'b1;
        rdata = apb_prdata;
        error = apb_pslverr;
      end
    end
    if (ended && rst_n && preset_n) begin
      if (cycles > apb_cycles_max) apb_cycles_max = cycles;
      if (cycles < apb_cycles_min) apb_cycles_min = cycles;
    end
    if (cycles >= 100) begin
      fail("APB access hangs");
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [12:0] address, input logic [31:0] wdata, input logic expect_error);
    logic [31:0] rdata;
    logic        error;
    logic        ended;
    apb_access(1'b1, address, wdata, rdata, error, ended);
    if (!ended || error !== expect_error || rdata !== '0) begin
      fail($sformatf("APB write %h: error %b, prdata %h", address, error, rdata));
    end
  endtask

  task automatic apb_check(input logic [12:0] address, input logic [31:0] expected, input logic expect_error);
    logic [31:0] rdata;
    logic        error;
    logic        ended;
    apb_access(1'b0, address, '0, rdata, error, ended);
    if (!ended || error !== expect_error || rdata !== expected) begin
      fail($sformatf("APB read %h: %h error %b, expected %h error %b", address, rdata, error,
                     expected, expect_error));
    end
  endtask

  task automatic store_write(input int index, input logic [63:0] value);
    apb_write(13'(8 * index), value[31:0], 1'b0);
    apb_write(13'(8 * index + 4), value[63:32], 1'b0);
    store_model[index] = value;
  endtask

  task automatic store_check(input int index);
    apb_check(13'(8 * index), store_model[index][31:0], 1'b0);
    apb_check(13'(8 * index + 4), store_model[index][63:32], 1'b0);
  endtask

  localparam logic [12:0] ADDR_ID     = 13'h1000;
  localparam logic [12:0] ADDR_CTRL   = 13'h1004;
  localparam logic [12:0] ADDR_STATUS = 13'h1008;
  localparam logic [12:0] ADDR_ERROR  = 13'h100C;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  task automatic wait_ready(input int limit);
    int guard;
    guard = 0;
    while (!(cmd_ready && command_queue.size() == 0) && guard < limit) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= limit) begin
      fail("cmd_ready stays low");
    end
  endtask

  task automatic report(input string name, input int errors_at_start);
    $display("%s %s", (errors == errors_at_start) ? "PASS" : "FAIL", name);
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    #40;
    rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------
  task automatic test_reset_and_idle();
    int errors_at_start;
    errors_at_start = errors;
    #25;
    if (gate_open !== 4'hf) fail("gates not open in reset");
    if (cmd_ready !== 1'b0 || fill_ready !== 1'b0) fail("ready high in reset");
    #35;
    rst_n    = 1'b1;
    preset_n = 1'b1;
    repeat (20) @(posedge clk);
    if (cmd_ready !== 1'b1 || fill_ready !== 1'b1) fail("ready low after reset");
    if (gate_open !== 4'h0) fail("gates open when idle");
    if (row_valid !== 4'h0) fail("row_valid high after reset");
    clear_open_edges();
    repeat (50) @(posedge clk);
    for (int p = 0; p < 4; p++) begin
      if (open_edges[p] != 0) fail("idle partition clocked");
    end
    report("reset_and_idle", errors_at_start);
  endtask

  task automatic test_registers();
    int errors_at_start;
    errors_at_start = errors;
    apb_check(ADDR_ID, 32'h5357_0100, 1'b0);
    apb_check(ADDR_CTRL, 32'd0, 1'b0);
    apb_check(ADDR_STATUS, 32'd0, 1'b0);
    apb_check(ADDR_ERROR, 32'd0, 1'b0);
    apb_write(ADDR_CTRL, 32'hffff_ffff, 1'b0);
    apb_check(ADDR_CTRL, 32'd1, 1'b0);
    repeat (5) @(posedge clk);
    if (gate_open !== 4'hf) fail("GATE_OFF does not open the gates");
    apb_write(ADDR_CTRL, 32'd0, 1'b0);
    repeat (5) @(posedge clk);
    if (gate_open !== 4'h0) fail("gates stay open after GATE_OFF");
    apb_write(ADDR_ID, 32'd0, 1'b0);
    apb_check(ADDR_ID, 32'h5357_0100, 1'b0);
    apb_check(13'h1010, 32'd0, 1'b1);
    apb_check(13'h1ffc, 32'd0, 1'b1);
    apb_write(13'h1014, 32'd1, 1'b1);
    apb_check(13'h1007, 32'd0, 1'b0);
    if (apb_cycles_min < 4 || apb_cycles_max > 16) fail("pready outside 4 to 16 pclk cycles");
    $display("FIGURE apb_pclk_cycles min %0d max %0d", apb_cycles_min, apb_cycles_max);
    report("registers", errors_at_start);
  endtask

  task automatic test_store();
    int          errors_at_start;
    logic [63:0] value;
    errors_at_start = errors;
    for (int index = 0; index < 512; index += 73) begin
      store_write(index, {$urandom, $urandom});
    end
    store_write(255, {$urandom, $urandom});
    store_write(256, {$urandom, $urandom});
    store_write(511, {$urandom, $urandom});
    for (int index = 0; index < 512; index += 73) begin
      store_check(index);
    end
    store_check(255);
    store_check(256);
    store_check(511);
    // Low half alone changes nothing, the high half commits both
    value = {$urandom, $urandom};
    apb_write(13'(8 * 256), value[31:0], 1'b0);
    store_check(256);
    apb_write(13'(8 * 256 + 4), value[63:32], 1'b0);
    store_model[256] = value;
    store_check(256);
    report("store", errors_at_start);
  endtask

  task automatic test_fill_and_permute();
    int errors_at_start;
    errors_at_start = errors;
    clear_row_stats();
    fill_lines(0, 0, 32, 1'b0);
    fill_lines(1, 0, 32, 1'b0);
    fill_lines(2, 120, 40, 1'b1);
    fill_lines(3, 0, 32, 1'b0);
    wait_commands_taken();
    command_queue.push_back(fence_cmd(4'hf, 1'b1));
    wait_ready(2000);
    if (fill_gaps != 0) fail("fill port did not take one line per cycle");
    if (fill_bus_gaps != 0) fail("fill engine did not drain one line per cycle");
    $display("FIGURE fill_accept_to_fill_bus_edges %0d", fill_bus_first - fill_first_accept);
    if (fill_bus_count != 136) fail("fill bus line count");
    store_write(10, make_desc(OP_ROTATE, {7'd3, 3'd0}, 10'd8, 5'd0, 5'd0, 8'd3));
    store_write(11, make_desc(OP_ROTATE, {7'd5, 3'd3}, 10'd9, 5'd7, 5'd3, 8'd7));
    store_write(12, make_desc(OP_STRIDE, {7'd126, 3'd5}, 10'h3f8, 5'd2, 5'd1, 8'd5));
    store_write(13, make_desc(OP_SHIFT, {7'd9, 3'd1}, 10'd4, 5'd13, 5'd5, 8'd4));
    for (int p = 0; p < 4; p++) begin
      command_queue.push_back(permute_cmd(10 + p, 4'(1 << p)));
      wait_ready(200);
      wait_rows_done();
    end
    command_queue.push_back(permute_cmd(11, 4'hf));
    wait_ready(200);
    wait_rows_done();
    if (worst_latency != LATENCY || best_latency != LATENCY) fail("latency");
    $display("FIGURE latency_cycles %0d", worst_latency);
    report("fill_and_permute", errors_at_start);
  endtask

  task automatic test_full_rate();
    int errors_at_start;
    int span;
    errors_at_start = errors;
    store_write(20, make_desc(OP_ROTATE, {7'd1, 3'd2}, 10'd8, 5'd3, 5'd1, 8'd3));
    store_write(21, make_desc(OP_STRIDE, {7'd4, 3'd0}, 10'd16, 5'd1, 5'd1, 8'd3));
    store_write(22, make_desc(OP_SHIFT, {7'd7, 3'd7}, 10'd8, 5'd9, 5'd2, 8'd3));
    store_write(23, make_desc(OP_ROTATE, {7'd2, 3'd1}, 10'd3, 5'd0, 5'd7, 8'd3));
    store_write(24, make_desc(OP_ROTATE, {7'd8, 3'd0}, 10'd8, 5'd3, 5'd1, 8'd0));
    wait_ready(100);
    clear_accept_stats();
    clear_row_stats();
    for (int n = 0; n < 64; n++) begin
      command_queue.push_back(permute_cmd(20 + (n / 4) % 4, 4'(1 << (n % 4))));
    end
    wait_commands_taken();
    wait_rows_done();
    if (accept_gaps != 0 || accepted != 64) fail("four-slice round robin stalled the command port");
    for (int p = 0; p < 4; p++) begin
      if (row_count[p] != 64 || row_last[p] - row_first[p] != 63) begin
        fail($sformatf("partition %0d not at full rate", p));
      end
    end
    $display("FIGURE round_robin_commands_cycles %0d", last_accept_cycle - first_accept_cycle + 1);
    // One-slice descriptors to every partition, one per cycle. Five credits
    // against the six-cycle credit loop take five commands in every six
    // cycles once the first five are in.
    clear_accept_stats();
    clear_row_stats();
    for (int n = 0; n < 40; n++) begin
      command_queue.push_back(permute_cmd(24, 4'hf));
    end
    wait_commands_taken();
    wait_rows_done();
    span = int'(last_accept_cycle - first_accept_cycle + 1);
    if (accepted != 40 || accept_gaps != (40 - 5 + 4) / 5) begin
      fail($sformatf("one-slice commands to all partitions: %0d in %0d cycles, %0d gaps", accepted, span, accept_gaps));
    end
    for (int p = 0; p < 4; p++) begin
      if (row_count[p] != 40 || int'(row_last[p] - row_first[p]) != span - 1) fail("one-slice rate");
    end
    $display("FIGURE one_slice_all_commands_cycles %0d", span);
    report("full_rate", errors_at_start);
  endtask

  task automatic test_credits();
    int errors_at_start;
    errors_at_start = errors;
    store_write(30, make_desc(OP_ROTATE, {7'd0, 3'd0}, 10'd1, 5'd0, 5'd1, 8'd127));
    wait_ready(100);
    clear_accept_stats();
    for (int n = 0; n < 8; n++) begin
      command_queue.push_back(permute_cmd(30, 4'h1));
    end
    repeat (100) @(posedge clk);
    if (accepted != CREDITS) fail($sformatf("%0d descriptors taken against %0d credits", accepted, CREDITS));
    if (cmd_ready !== 1'b0) fail("cmd_ready high with every credit held");
    $display("FIGURE credits_held %0d", accepted);
    apb_check(ADDR_STATUS, 32'h1, 1'b0);
    wait_commands_taken();
    wait_rows_done();
    if (accepted != 8) fail("credits not returned");
    report("credits", errors_at_start);
  endtask

  task automatic test_fence();
    int          errors_at_start;
    int unsigned busy_end;
    int unsigned flush_cycle;
    int unsigned ready_cycle;
    errors_at_start = errors;

    // FENCE on a busy partition, with a command queued behind it
    clear_accept_stats();
    command_queue.push_back(permute_cmd(30, 4'h2));
    command_queue.push_back(fence_cmd(4'h2, 1'b0));
    command_queue.push_back(permute_cmd(24, 4'h2));
    repeat (10) @(posedge clk);
    if (accepted != 2 || cmd_ready) fail("command accepted behind a FENCE");
    apb_check(ADDR_STATUS, 32'h22, 1'b0);
    while (dut.part_busy[1]) @(posedge clk);
    busy_end = cycle;
    while (!dut.part_flush[1]) @(posedge clk);
    flush_cycle = cycle;
    if (accepted != 2) fail("command accepted before the flush");
    wait_commands_taken();
    ready_cycle = last_accept_cycle;
    if (flush_cycle <= busy_end) fail("flush before the partition was idle");
    $display("FIGURE fence_busy_to_flush_edges %0d", flush_cycle - busy_end);
    $display("FIGURE fence_flush_to_next_accept_edges %0d", ready_cycle - flush_cycle + 1);
    wait_rows_done();

    // FENCE that names nothing
    clear_accept_stats();
    command_queue.push_back(fence_cmd(4'h0, 1'b0));
    command_queue.push_back(permute_cmd(24, 4'h1));
    wait_commands_taken();
    $display("FIGURE empty_fence_accept_spacing %0d", last_accept_cycle - first_accept_cycle);
    wait_rows_done();

    // FENCE on the fill engine waits for fill data, with the gate closed
    fill_enable = 1'b0;
    fill_lines(2, 20, 4, 1'b0);
    command_queue.push_back(fence_cmd(4'h0, 1'b1));
    wait_commands_taken();
    clear_open_edges();
    repeat (100) @(posedge clk);
    if (cmd_ready) fail("FENCE did not wait for the fill engine");
    if (open_edges[2] != 0) fail("gate opened for a FILL without data");
    apb_check(ADDR_STATUS, 32'h30, 1'b0);
    fill_enable = 1'b1;
    wait_ready(200);
    report("fence", errors_at_start);
  endtask

  // A staged window must not survive a FILL and a FENCE on a gated partition
  task automatic test_gated_flush();
    int errors_at_start;
    errors_at_start = errors;
    store_write(40, make_desc(OP_ROTATE, {7'd30, 3'd0}, 10'd0, 5'd0, 5'd0, 8'd1));
    command_queue.push_back(permute_cmd(40, 4'h8));
    wait_ready(100);
    wait_rows_done();
    repeat (20) @(posedge clk);
    clear_open_edges();
    repeat (50) @(posedge clk);
    if (open_edges[3] != 0) fail("idle partition 3 clocked");
    fill_lines(3, 30, 1, 1'b0);
    wait_ready(100);
    repeat (20) @(posedge clk);
    if (gate_open[3]) fail("gate of partition 3 open after the fill");
    clear_open_edges();
    command_queue.push_back(fence_cmd(4'h8, 1'b1));
    wait_ready(100);
    repeat (10) @(posedge clk);
    if (open_edges[3] == 0) fail("flush sent without a clock edge");
    if (open_edges[0] + open_edges[1] + open_edges[2] != 0) fail("FENCE opened other gates");
    command_queue.push_back(permute_cmd(40, 4'h8));
    wait_ready(100);
    wait_rows_done();
    report("gated_flush", errors_at_start);
  endtask

  task automatic test_errors();
    int errors_at_start;
    errors_at_start = errors;
    store_write(50, make_desc(OP_RSVD, {7'd3, 3'd2}, 10'd1, 5'd4, 5'd1, 8'd2));
    command_queue.push_back(permute_cmd(50, 4'h4));
    wait_ready(100);
    wait_rows_done();
    apb_check(ADDR_ERROR, 32'h1, 1'b0);
    command_queue.push_back(64'hc000_0000_0000_0000);
    wait_ready(100);
    apb_check(ADDR_ERROR, 32'h3, 1'b0);
    apb_write(ADDR_ERROR, 32'h1, 1'b0);
    apb_check(ADDR_ERROR, 32'h2, 1'b0);
    apb_write(ADDR_ERROR, 32'h2, 1'b0);
    apb_check(ADDR_ERROR, 32'h0, 1'b0);
    command_queue.push_back(permute_cmd(50, 4'h0));
    wait_ready(100);
    repeat (10) @(posedge clk);
    apb_check(ADDR_ERROR, 32'h0, 1'b0);
    // Fill level with lines and no FILL
    for (int n = 0; n < 10; n++) begin
      loose_lines.push_back(random_line());
      fill_queue.push_back(loose_lines[n]);
    end
    repeat (20) @(posedge clk);
    apb_check(ADDR_STATUS, {19'd0, 7'd10, 6'd0}, 1'b0);
    report("errors_and_status", errors_at_start);
  endtask

  task automatic test_full_buffer();
    int errors_at_start;
    errors_at_start = errors;
    fill_accepted = 0;
    for (int n = 10; n < 70; n++) begin
      loose_lines.push_back(random_line());
      fill_queue.push_back(loose_lines[n]);
    end
    repeat (150) @(posedge clk);
    if (fill_accepted != 54 || fill_ready) begin
      fail($sformatf("full buffer took %0d lines", fill_accepted + 10));
    end
    apb_check(ADDR_STATUS, {19'd0, 7'd64, 6'd0}, 1'b0);

    // Drain the buffer into partition 1, the last six lines after it
    for (int n = 0; n < 70; n++) begin
      line_model[1][(100 + n) % 128] = loose_lines[n];
    end
    command_queue.push_back(fill_cmd(1, 100, 64));
    command_queue.push_back(fill_cmd(1, 36, 6));
    command_queue.push_back(fence_cmd(4'h0, 1'b1));
    wait_ready(300);
    if (fill_queue.size() != 0) fail("fill queue not drained");
    apb_check(ADDR_STATUS, 32'd0, 1'b0);
    report("full_buffer", errors_at_start);
  endtask

  task automatic test_apb_during_stream();
    int          errors_at_start;
    logic [63:0] value;
    errors_at_start = errors;
    store_write(60, make_desc(OP_ROTATE, {7'd0, 3'd2}, 10'd8, 5'd3, 5'd1, 8'd4));
    store_write(61, make_desc(OP_STRIDE, {7'd4, 3'd0}, 10'd16, 5'd1, 5'd1, 8'd4));
    store_write(62, make_desc(OP_SHIFT, {7'd7, 3'd7}, 10'd8, 5'd9, 5'd2, 8'd4));
    store_write(63, make_desc(OP_ROTATE, {7'd2, 3'd1}, 10'd3, 5'd0, 5'd7, 8'd4));
    wait_ready(100);
    apb_cycles_max = 0;
    clear_accept_stats();
    clear_row_stats();
    for (int n = 0; n < 480; n++) begin
      command_queue.push_back(permute_cmd(60 + (n / 4) % 4, 4'(1 << (n % 4))));
    end
    for (int n = 0; n < 4; n++) begin
      value = {$urandom, $urandom};
      store_write(400 + n, value);
      store_check(400 + n);
    end
    wait_commands_taken();
    wait_rows_done();
    for (int p = 0; p < 4; p++) begin
      if (row_count[p] != 600 || row_last[p] - row_first[p] != 599) begin
        fail($sformatf("partition %0d lost rate with APB store traffic", p));
      end
    end
    if (apb_cycles_max > 16) fail("APB store access waited too long");
    $display("FIGURE apb_store_pclk_cycles_worst %0d", apb_cycles_max);
    report("apb_during_stream", errors_at_start);
  endtask

  // A command in every cycle, so each store access is given its cycle
  task automatic test_store_priority();
    int errors_at_start;
    int stalls;
    errors_at_start = errors;
    wait_ready(100);
    clear_accept_stats();
    clear_row_stats();
    store_wait_max = 0;
    for (int n = 0; n < 400; n++) begin
      command_queue.push_back(permute_cmd(20 + (n / 4) % 4, 4'(1 << (n % 4))));
    end
    repeat (5) @(posedge clk);
    store_write(410, {$urandom, $urandom});
    store_check(410);
    wait_commands_taken();
    wait_rows_done();
    stalls = int'(last_accept_cycle - first_accept_cycle + 1) - accepted;
    if (stalls != 3) fail($sformatf("%0d command cycles lost to 3 store cycles", stalls));
    if (store_wait_max != 9) fail($sformatf("store access waited %0d cycles", store_wait_max));
    // Four-slice descriptors leave no slack, so each lost cycle may cost one
    for (int p = 0; p < 4; p++) begin
      if (row_count[p] != 400 || int'(row_last[p] - row_first[p]) - 399 > stalls) begin
        fail("more row cycles lost than command cycles");
      end
    end
    $display("FIGURE store_wait_cycles_with_grant %0d", store_wait_max);
    $display("FIGURE command_cycles_lost %0d", stalls);
    report("store_priority", errors_at_start);
  endtask

  task automatic test_core_reset();
    int          errors_at_start;
    logic [31:0] rdata;
    logic        error;
    logic        ended;
    logic [31:0] low_word;
    int          errored = 0;
    int          completed = 0;
    errors_at_start = errors;
    store_write(70, {$urandom, $urandom});
    low_word = $urandom;
    apb_write(13'(8 * 71), low_word, 1'b0);

    // rst_n asserted at every step across one store read
    for (int offset = 0; offset < 80; offset += 4) begin
      apb_write(ADDR_CTRL, 32'd1, 1'b0);
      fork
        apb_access(1'b0, 13'(8 * 70), '0, rdata, error, ended);
        begin
          #(offset + 2);
          core_reset();
        end
      join
      if (!ended) fail("access lost in core reset");
      if (error && rdata !== '0) fail("prdata not zero with pslverr");
      if (!error && rdata !== store_model[70][31:0]) fail("wrong read data across core reset");
      if (error) errored++;
      else completed++;
      repeat (4) @(posedge pclk);
      apb_check(ADDR_CTRL, 32'd0, 1'b0);
    end
    $display("FIGURE core_reset_sweep_errors %0d completed %0d", errored, completed);
    if (errored == 0 || completed == 0) fail("reset sweep did not cover both outcomes");

    // Access and command in the first cycle after the reset
    fork
      core_reset();
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        apb_access(1'b0, ADDR_ID, '0, rdata, error, ended);
        if (!ended || (error && rdata !== '0) || (!error && rdata !== 32'h5357_0100)) begin
          fail("first access after core reset");
        end
        $display("FIGURE first_access_after_core_reset_error %0d", error);
      end
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        command_queue.push_back(permute_cmd(40, 4'h8));
      end
    join
    wait_ready(100);
    wait_rows_done();
    store_check(70);
    apb_write(13'(8 * 71 + 4), 32'h1234_5678, 1'b0);
    apb_check(13'(8 * 71), low_word, 1'b0);
    apb_check(ADDR_ERROR, 32'd0, 1'b0);
    report("core_reset", errors_at_start);
  endtask

  task automatic test_core_reset_traffic();
    int errors_at_start;
    errors_at_start = errors;
    store_write(80, make_desc(OP_ROTATE, {7'd0, 3'd0}, 10'd1, 5'd0, 5'd1, 8'd31));
    for (int n = 0; n < 40; n++) begin
      command_queue.push_back(permute_cmd(80, 4'(1 << (n % 4))));
      fill_queue.push_back(random_line());
    end
    command_queue.push_back(fill_cmd(0, 100, 20));
    repeat (30) @(posedge clk);
    checking_rows = 1'b0;
    rst_n         = 1'b0;
    repeat (5) @(posedge clk);
    if (cmd_ready || fill_ready) fail("ready high in core reset");
    command_queue.delete();
    fill_queue.delete();
    #35;
    if (gate_open !== 4'hf) fail("gates not open in core reset");
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    if (row_valid !== 4'h0) fail("row_valid after core reset");
    for (int p = 0; p < 4; p++) begin
      expected_rows[p].delete();
      expected_first[p].delete();
      expected_dispatch[p].delete();
      expected_dispatch_cycle[p].delete();
    end
    checking_rows = 1'b1;
    apb_check(ADDR_STATUS, 32'd0, 1'b0);
    fill_lines(0, 100, 8, 1'b0);
    command_queue.push_back(fence_cmd(4'hf, 1'b1));
    command_queue.push_back(permute_cmd(11, 4'hf));
    wait_ready(300);
    wait_rows_done();
    report("core_reset_traffic", errors_at_start);
  endtask

  task automatic test_apb_reset();
    int          errors_at_start;
    logic [31:0] rdata;
    logic        error;
    logic        ended;
    int          abandoned = 0;
    errors_at_start = errors;
    clear_row_stats();
    for (int offset = 0; offset < 80; offset += 4) begin
      fork
        apb_access(1'b1, ADDR_CTRL, 32'(offset / 4 % 2), rdata, error, ended);
        begin
          #(offset + 2);
          preset_n = 1'b0;
          // The synchronizer takes two edges, the output register one more
          for (int n = 0; n < 4; n++) begin
            @(posedge pclk);
            if (n >= 3 && (apb_pready || apb_pslverr)) fail("pready or pslverr in preset");
          end
          preset_n = 1'b1;
        end
        begin
          for (int n = 0; n < 8; n++) begin
            command_queue.push_back(permute_cmd(20 + n % 4, 4'(1 << (n % 4))));
          end
        end
      join
      if (!ended) abandoned++;
      if (ended && error) fail("pslverr on a preset");
      // First pclk cycle after the reset
      apb_check(ADDR_ID, 32'h5357_0100, 1'b0);
      wait_ready(100);
    end
    wait_rows_done();
    $display("FIGURE apb_reset_sweep_abandoned %0d", abandoned);
    report("apb_reset", errors_at_start);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    test_reset_and_idle();
    test_registers();
    test_store();
    test_fill_and_permute();
    test_full_rate();
    test_credits();
    test_fence();
    test_gated_flush();
    test_errors();
    test_full_buffer();
    test_apb_during_stream();
    test_store_priority();
    test_core_reset();
    test_core_reset_traffic();
    test_apb_reset();
    if (errors == 0) begin
      $display("TOP BENCH PASS");
    end else begin
      $display("TOP BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2_000_000;
    $display("TOP BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
