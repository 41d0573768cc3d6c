// -----------------------------------------------------------------------------
// lomond_swz_tb.sv : self-checking top-level testbench
// -----------------------------------------------------------------------------
module lomond_swz_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import swz_pkg::*;

  // ---------------------------------------------------------------------------
  // Case file sizes
  // ---------------------------------------------------------------------------
  localparam int CMD_ENTRIES    = 4096;
  localparam int FILL_ENTRIES   = 2048;
  localparam int APB_ENTRIES    = 1024;
  localparam int ROW_ENTRIES    = 4096;
  localparam int EXPECT_ENTRIES = 32768;
  localparam int PHASE_WORDS    = 16;
  localparam int PHASE_LIMIT    = 16;

  // ---------------------------------------------------------------------------
  // Stream entry kinds and flags, as written by the case generator
  // ---------------------------------------------------------------------------
  localparam logic [7:0] CMD_SEND        = 8'h01;
  localparam logic [7:0] CMD_WAIT_APB    = 8'h02;
  localparam logic [7:0] CMD_WAIT_FILL   = 8'h03;
  localparam logic [7:0] CMD_WAIT_ROWS   = 8'h04;
  localparam logic [7:0] CMD_WAIT_CYCLES = 8'h05;
  localparam logic [7:0] CMD_WAIT_SWEEP  = 8'h06;
  localparam logic [7:0] CMD_HELD        = 8'h07;
  localparam logic [7:0] CMD_END         = 8'h0F;

  localparam int CMD_FLAG_PROBE = 0;
  localparam int CMD_FLAG_STEP  = 1;

  localparam logic [7:0] FILL_LINE     = 8'h01;
  localparam logic [7:0] FILL_RANDOM   = 8'h02;
  localparam logic [7:0] FILL_WAIT_CMD = 8'h03;
  localparam logic [7:0] FILL_WAIT_APB = 8'h04;
  localparam logic [7:0] FILL_HELD     = 8'h05;
  localparam logic [7:0] FILL_END      = 8'h0F;

  localparam logic [7:0] APB_WRITE     = 8'h01;
  localparam logic [7:0] APB_READ      = 8'h02;
  localparam logic [7:0] APB_POLL      = 8'h03;
  localparam logic [7:0] APB_WAIT_CMD  = 8'h04;
  localparam logic [7:0] APB_WAIT_FILL = 8'h05;
  localparam logic [7:0] APB_WAIT_PCLK = 8'h06;
  localparam logic [7:0] APB_END       = 8'h0F;

  localparam int APB_FLAG_ERROR   = 0;
  localparam int APB_FLAG_EITHER  = 1;
  localparam int APB_FLAG_START   = 2;
  localparam int APB_FLAG_STOP    = 3;
  localparam int APB_FLAG_TRIGGER = 4;
  localparam int APB_FLAG_IDLE    = 5;
  localparam int APB_FLAG_BUSY    = 6;

  localparam int PHASE_FULL_RATE  = 0;
  localparam int PHASE_PEAK       = 1;
  localparam int PHASE_BLOCK_RATE = 2;
  localparam int PHASE_CUT_CORE   = 3;
  localparam int PHASE_SWEEP_APB  = 4;
  localparam int PHASE_RESET_CORE = 5;
  localparam int PHASE_RESET_BOTH = 6;
  localparam int PHASE_SWEEP_CORE = 7;
  localparam int PHASE_IDLE       = 8;
  localparam int PHASE_LATENCY    = 9;
  localparam int PHASE_STORE_WAIT = 10;
  localparam int PHASE_STREAM     = 11;
  localparam int PHASE_NO_STALL   = 12;

  // ---------------------------------------------------------------------------
  // Timing
  // ---------------------------------------------------------------------------
  localparam realtime PCLK_HALF     = 5.0;
  localparam realtime PCLK_PHASE    = 0.3;
  localparam realtime RESET_NS      = 40.0;
  localparam int      APB_MIN       = 4;
  localparam int      APB_MAX       = 16;
  localparam int      STALL_LIMIT   = 20000;
  localparam realtime RUN_LIMIT_NS  = 400000.0;
  localparam int      RESET_SETTLE  = 8;
  localparam int      EARLY_STEPS   = 9;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic          clk         = 1'b0;
  logic          rst_n       = 1'b0;
  logic          pclk        = 1'b0;
  logic          preset_n    = 1'b0;
  logic [2047:0] row_data;
  logic [3:0]    row_valid;
  logic          fill_valid  = 1'b0;
  logic [511:0]  fill_data   = '0;
  logic          fill_ready;
  logic          cmd_valid   = 1'b0;
  logic [63:0]   cmd_data    = '0;
  logic          cmd_ready;
  logic [12:0]   apb_paddr   = '0;
  logic          apb_psel    = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite  = 1'b0;
  logic [31:0]   apb_pwdata  = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          test_mode   = 1'b0;
  logic          scan_en     = 1'b0;
  logic [36:0]   scan_in     = '0;
  logic [36:0]   scan_out;

  lomond_swz dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .preset_n    (preset_n),
    .row_data    (row_data),
    .row_valid   (row_valid),
    .fill_valid  (fill_valid),
    .fill_data   (fill_data),
    .fill_ready  (fill_ready),
    .cmd_valid   (cmd_valid),
    .cmd_data    (cmd_data),
    .cmd_ready   (cmd_ready),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Case data
  // ---------------------------------------------------------------------------
  logic [95:0]  cmd_mem    [CMD_ENTRIES];
  logic [543:0] fill_mem   [FILL_ENTRIES];
  logic [159:0] apb_mem    [APB_ENTRIES];
  logic [511:0] row_mem    [ROW_ENTRIES];
  logic [31:0]  expect_mem [EXPECT_ENTRIES];
  logic [31:0]  phase_mem  [PHASE_WORDS * (PHASE_LIMIT + 1)];

  string   test_name    = "";
  realtime period_ns    = 1.0;
  int      phase_count  = 0;
  int      expect_count = 0;
  int      table_count  = 0;

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------
  longint  cycle         = 0;
  longint  pcycle        = 0;
  longint  last_progress = 0;
  int      errors        = 0;
  int      phase_now     = -1;
  logic [31:0] phase_flags = '0;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------
  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("[%.1f ns] ERROR %s (%s, phase %0d)", $realtime, text, test_name, phase_now);
    end
  endfunction

  task automatic abort_run(string text);
    $display("[%.1f ns] ERROR %s (%s, phase %0d)", $realtime, text, test_name, phase_now);
    $display("BENCH FAIL");
    $finish;
    wait (1'b0);
  endtask

  function automatic logic [31:0] phase_word(int phase, int word);
    return phase_mem[PHASE_WORDS * (phase + 1) + word];
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // pclk is offset so that its edges never meet a clk edge at 1 ns.
  initial begin
    #(PCLK_PHASE);
    forever begin
      #(PCLK_HALF);
      pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Every clk-side sample and drive happens a quarter period before the
  // rising edge, so an output that moves on the falling edge is seen early.
  event tick;

  initial begin
    forever begin
      @(posedge clk);
      #(0.75 * period_ns);
      ->tick;
    end
  end

  always @(posedge pclk) begin
    pcycle <= pcycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Row monitor
  // ---------------------------------------------------------------------------
  bit      monitor_on      = 1'b0;
  int      expect_first [4] = '{default: 0};
  int      expect_last  [4] = '{default: 0};
  int      expect_next  [4] = '{default: 0};
  longint  slice_cycle  [4] = '{default: 0};
  int      warm_slices     = 0;
  int      tail_slices     = 0;
  longint  window_start    = -1;
  longint  window_stop     = -1;
  longint  window_slices   = 0;
  longint  window_lines    = 0;
  realtime window_from_ns  = 0.0;
  realtime window_to_ns    = 0.0;
  int      total_slices    = 0;
  int      total_expected  = 0;
  longint  probe_edge      = 0;
  logic [3:0] probe_mask   = '0;
  int      latency_worst   = 0;
  int      latency_probes  = 0;
  int      latency_issued  = 0;

  function automatic int delivered(int partition);
    return expect_next[partition] - expect_first[partition];
  endfunction

  function automatic int expected(int partition);
    return expect_last[partition] - expect_first[partition];
  endfunction

  function automatic bit rows_complete();
    for (int p = 0; p < 4; p++) begin
      if (expect_next[p] != expect_last[p]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic arm_monitor(int phase);
    total_expected = 0;
    for (int p = 0; p < 4; p++) begin
      expect_first[p] = 0;
      expect_last[p] = 0;
      for (int i = 0; i < expect_count; i++) begin
        if (expect_mem[i][31:24] == phase[7:0] && expect_mem[i][23:16] == p[7:0]) begin
          if (expect_last[p] == 0) begin
            expect_first[p] = i;
          end
          expect_last[p] = i + 1;
        end
      end
      if (expect_last[p] == 0) begin
        expect_first[p] = 0;
      end
      expect_next[p] = expect_first[p];
      slice_cycle[p] = 0;
      total_expected += expected(p);
    end
    window_start = -1;
    window_stop = -1;
    window_slices = 0;
    total_slices = 0;
    monitor_on = 1'b1;
  endtask

  function automatic void check_slice(int partition);
    logic [511:0] want;
    logic [511:0] got;
    int           number;
    int           lane;
    number = delivered(partition);
    if (expect_next[partition] >= expect_last[partition]) begin
      fail($sformatf("partition %0d delivered slice %0d, beyond the %0d expected", partition, number, expected(partition)));
      return;
    end
    want = row_mem[expect_mem[expect_next[partition]][15:0]];
    got = row_data[512 * partition +: 512];
    if (got != want) begin
      lane = 0;
      while (lane < 31 && got[16 * lane +: 16] == want[16 * lane +: 16]) begin
        lane++;
      end
      fail($sformatf("partition %0d slice %0d: lane %0d is %04h, expected %04h", partition, number, lane, got[16 * lane +: 16], want[16 * lane +: 16]));
    end

    // Bubble check inside the steady window
    if (phase_flags[PHASE_FULL_RATE] && number > warm_slices && number < expected(partition) - tail_slices) begin
      if (cycle != slice_cycle[partition] + 1) begin
        fail($sformatf("partition %0d: bubble of %0d cycles before slice %0d", partition, cycle - slice_cycle[partition] - 1, number));
      end
    end
    slice_cycle[partition] = cycle;
    expect_next[partition]++;
    total_slices++;
    last_progress = cycle;
  endfunction

  always @(tick) begin
    if (monitor_on) begin
      for (int p = 0; p < 4; p++) begin
        if (row_valid[p]) begin
          check_slice(p);
          if (probe_mask[p]) begin
            probe_mask[p] = 1'b0;
            latency_probes++;
            if (cycle - probe_edge > latency_worst) begin
              latency_worst = int'(cycle - probe_edge);
            end
            if (cycle - probe_edge != 6 + BENES_RANKS) begin
              fail($sformatf("partition %0d latency %0d cycles, expected %0d", p, cycle - probe_edge, 6 + BENES_RANKS));
            end
          end
        end
      end
      track_window();
    end
  end

  // Measurement window: from the cycle in which every partition has passed
  // its warm-up slices to the cycle in which one partition enters its tail.
  function automatic void track_window();
    bit warm;
    bit tail;
    warm = 1'b1;
    tail = 1'b0;
    if (phase_flags[PHASE_PEAK] || phase_flags[PHASE_STREAM]) begin
      for (int p = 0; p < 4; p++) begin
        if (delivered(p) < warm_slices) begin
          warm = 1'b0;
        end
        if (delivered(p) >= expected(p) - tail_slices) begin
          tail = 1'b1;
        end
      end
    end else if (phase_flags[PHASE_BLOCK_RATE]) begin
      warm = total_slices >= warm_slices;
      tail = total_slices >= total_expected - tail_slices;
    end else begin
      return;
    end
    if (window_start < 0 && warm) begin
      window_start = cycle;
      window_slices = total_slices;
      window_lines = fill_lines;
      window_from_ns = $realtime - 0.75 * period_ns;
    end
    if (window_start >= 0 && window_stop < 0 && tail) begin
      window_stop = cycle;
      window_slices = total_slices - window_slices;
      window_lines = fill_lines - window_lines;
      window_to_ns = $realtime - 0.75 * period_ns;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Command driver
  // ---------------------------------------------------------------------------
  bit      cmd_run        = 1'b0;
  bit      cmd_finished   = 1'b0;
  int      cmd_ptr        = 0;
  int      cmd_count      = 0;
  int      cmd_held       = 0;
  bit      cmd_ready_seen = 1'b0;
  longint  cmd_stalls     = 0;
  int      cmd_accepts    = 0;
  longint  accept_first   = -1;
  longint  accept_last    = -1;
  int      sweep_steps    = 0;
  int      sweep_done     = 0;

  function automatic bit rows_reached(logic [63:0] counts);
    for (int p = 0; p < 4; p++) begin
      if (delivered(p) < int'(counts[16 * p +: 16])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void cmd_step();
    logic [95:0] entry;
    logic [15:0] argument;
    for (int guard = 0; guard < 64; guard++) begin
      entry = cmd_mem[cmd_ptr];
      argument = entry[79:64];
      case (entry[95:88])
        CMD_SEND: begin
          if (cmd_count < int'(argument)) begin
            cmd_count++;
            return;
          end
          cmd_count = 0;
          cmd_data = entry[63:0];
          cmd_valid = 1'b1;
          return;
        end
        CMD_HELD: begin
          cmd_held = 0;
          cmd_data = entry[63:0];
          cmd_valid = 1'b1;
          return;
        end
        CMD_WAIT_APB: begin
          if (apb_ptr <= int'(argument)) begin
            return;
          end
          cmd_ptr++;
        end
        CMD_WAIT_FILL: begin
          if (fill_ptr <= int'(argument)) begin
            return;
          end
          cmd_ptr++;
        end
        CMD_WAIT_ROWS: begin
          if (!rows_reached(entry[63:0])) begin
            return;
          end
          cmd_ptr++;
        end
        CMD_WAIT_CYCLES: begin
          if (cmd_count < int'(argument)) begin
            cmd_count++;
            last_progress = cycle;
            return;
          end
          cmd_count = 0;
          cmd_ptr++;
        end
        CMD_WAIT_SWEEP: begin
          if (sweep_done <= int'(argument)) begin
            return;
          end
          cmd_ptr++;
        end
        CMD_END: begin
          cmd_finished = 1'b1;
          return;
        end
        default: begin
          fail($sformatf("command entry %0d has no known kind", cmd_ptr));
          cmd_finished = 1'b1;
          return;
        end
      endcase
    end
  endfunction

  function automatic void cmd_accepted(logic [95:0] entry);
    if (entry[80 + CMD_FLAG_PROBE]) begin
      probe_edge = cycle;
      probe_mask = entry[19:16];
      latency_issued += $countones(entry[19:16]);
    end
    if (entry[80 + CMD_FLAG_STEP]) begin
      sweep_steps++;
    end
    cmd_accepts++;
    if (accept_first < 0) begin
      accept_first = cycle;
    end
    accept_last = cycle;
    last_progress = cycle;
  endfunction

  // A transfer happened at the last rising edge when valid was driven and
  // ready was high at the sample point before it.
  always @(tick) begin
    logic [95:0] entry;
    if (cmd_run && cmd_valid) begin
      entry = cmd_mem[cmd_ptr];
      if (cmd_ready_seen) begin
        if (entry[95:88] == CMD_HELD) begin
          fail($sformatf("command %016h taken while it must be held back", entry[63:0]));
        end
        cmd_accepted(entry);
        cmd_valid = 1'b0;
        cmd_ptr++;
      end else if (entry[95:88] == CMD_HELD) begin
        cmd_held++;
        if (cmd_held >= int'(entry[79:64])) begin
          cmd_valid = 1'b0;
          cmd_ptr++;
        end
      end else begin
        cmd_stalls++;
      end
    end
    if (cmd_run && !cmd_valid && !cmd_finished) begin
      cmd_step();
    end
    cmd_ready_seen = cmd_ready;
  end

  // ---------------------------------------------------------------------------
  // Fill driver
  // ---------------------------------------------------------------------------
  bit      fill_run        = 1'b0;
  bit      fill_finished   = 1'b0;
  int      fill_ptr        = 0;
  int      fill_count      = 0;
  int      fill_left       = 0;
  bit      fill_ready_seen = 1'b0;
  longint  fill_lines      = 0;

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int word = 0; word < 16; word++) begin
      line[32 * word +: 32] = $urandom;
    end
    return line;
  endfunction

  function automatic void fill_step();
    logic [543:0] entry;
    logic [15:0]  argument;
    for (int guard = 0; guard < 64; guard++) begin
      entry = fill_mem[fill_ptr];
      argument = entry[527:512];
      case (entry[543:536])
        FILL_LINE: begin
          if (fill_count < int'(argument)) begin
            fill_count++;
            return;
          end
          fill_count = 0;
          fill_data = entry[511:0];
          fill_valid = 1'b1;
          return;
        end
        FILL_RANDOM: begin
          if (fill_left == 0) begin
            fill_left = int'(argument);
          end
          fill_data = random_line();
          fill_valid = 1'b1;
          return;
        end
        FILL_HELD: begin
          if (fill_ready) begin
            fail("fill_ready high with a full fill buffer");
          end
          if (fill_count < int'(argument)) begin
            fill_count++;
            return;
          end
          fill_count = 0;
          fill_ptr++;
        end
        FILL_WAIT_CMD: begin
          if (cmd_ptr <= int'(argument)) begin
            return;
          end
          fill_ptr++;
        end
        FILL_WAIT_APB: begin
          if (apb_ptr <= int'(argument)) begin
            return;
          end
          fill_ptr++;
        end
        FILL_END: begin
          fill_finished = 1'b1;
          return;
        end
        default: begin
          fail($sformatf("fill entry %0d has no known kind", fill_ptr));
          fill_finished = 1'b1;
          return;
        end
      endcase
    end
  endfunction

  always @(tick) begin
    if (fill_run && fill_valid && fill_ready_seen) begin
      fill_valid = 1'b0;
      fill_lines++;
      last_progress = cycle;
      if (fill_mem[fill_ptr][543:536] == FILL_RANDOM) begin
        fill_left--;
        if (fill_left == 0) begin
          fill_ptr++;
        end
      end else begin
        fill_ptr++;
      end
    end
    if (fill_run && !fill_valid && !fill_finished) begin
      fill_step();
    end
    fill_ready_seen = fill_ready;
  end

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------
  // An access starts at a falling pclk edge with the setup phase. Its length
  // is the number of access-phase cycles, the completing one included.
  event    apb_setup;
  realtime apb_setup_ns   = 0.0;
  longint  apb_setup_edge = 0;
  realtime apb_done_ns    = 0.0;
  int      apb_fastest    = 1000;
  int      apb_slowest    = 0;
  int      apb_count      = 0;

  task automatic apb_transfer(input logic write, input logic [12:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error, output int cycles,
                              output bit abandoned);
    longint start;
    rdata = '0;
    error = 1'b0;
    cycles = 0;
    abandoned = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'h0;
    start = pcycle;
    apb_setup_ns = $realtime;
    apb_setup_edge = start + 1;
    ->apb_setup;
    @(negedge pclk);
    if (!preset_n) begin
      abandoned = 1'b1;
    end else begin
      apb_penable = 1'b1;
      forever begin
        #(PCLK_HALF - 1.0);
        if (!preset_n) begin
          abandoned = 1'b1;
          break;
        end
        if (apb_pready) begin
          rdata = apb_prdata;
          error = apb_pslverr;
          break;
        end
        @(negedge pclk);
        if (!preset_n) begin
          abandoned = 1'b1;
          break;
        end
        if (pcycle - start > 64) begin
          abort_run($sformatf("APB access to %04h has no apb_pready after 64 pclk cycles", address));
        end
      end
    end
    cycles = int'(pcycle - start);
    apb_done_ns = $realtime;
    if (!abandoned) begin
      @(negedge pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    last_progress = cycle;
  endtask

  function automatic string access_name(logic write, logic error);
    if (error) begin
      return "error";
    end
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  // The pclk side sees rst_n end up to 3 pclk cycles late, so an access
  // whose setup edge is one of those may still end with apb_pslverr.
  function automatic bit after_core_reset();
    return apb_setup_edge - core_rose_edge <= 3;
  endfunction

  // Checks common to every access that was not cut by a reset
  function automatic void apb_check(logic write, logic [12:0] address, logic [31:0] rdata,
                                    logic error, int cycles, bit timed);
    if ((write || error) && rdata != 32'h0) begin
      fail($sformatf("APB %s of %04h: apb_prdata %08h, expected zero", access_name(write, error), address, rdata));
    end
    if (timed) begin
      apb_count++;
      if (cycles < apb_fastest) begin
        apb_fastest = cycles;
      end
      if (cycles > apb_slowest) begin
        apb_slowest = cycles;
      end
      if (cycles < APB_MIN || cycles > APB_MAX) begin
        fail($sformatf("APB access to %04h took %0d pclk cycles, outside %0d to %0d", address, cycles, APB_MIN, APB_MAX));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // APB stream
  // ---------------------------------------------------------------------------
  bit      apb_run        = 1'b0;
  int      generation     = 0;
  bit      apb_finished   = 1'b0;
  bit      apb_busy       = 1'b0;
  int      apb_ptr        = 0;
  event    trigger;
  realtime mark_start_ns  = 0.0;
  realtime mark_stop_ns   = 0.0;
  int      idle_slowest   = 0;
  int      busy_slowest   = 0;
  int      busy_count     = 0;
  int      phase_accesses = 0;
  int      store_accesses = 0;
  int      repeated       = 0;

  task automatic apb_entry(logic [159:0] entry);
    logic [7:0]  kind;
    logic [7:0]  flags;
    logic [15:0] argument;
    logic [12:0] address;
    logic [31:0] wdata;
    logic [31:0] want;
    logic [31:0] mask;
    logic [31:0] rdata;
    logic        error;
    int          cycles;
    bit          abandoned;
    bit          matched;
    bit          relaxed;
    bit          met_reset;
    bit          recent;
    int          retries;
    realtime     rst_fell;
    kind = entry[159:152];
    flags = entry[151:144];
    argument = entry[143:128];
    address = entry[108:96];
    wdata = entry[95:64];
    want = entry[63:32];
    mask = entry[31:0];
    for (int gap = 0; gap < int'(argument) && kind != APB_POLL; gap++) begin
      @(negedge pclk);
    end
    matched = 1'b0;
    retries = 0;
    for (int attempt = 0; attempt < (kind == APB_POLL ? int'(argument) : 1) && !matched; attempt++) begin
      if (flags[APB_FLAG_TRIGGER]) begin
        ->trigger;
      end
      rst_fell = core_fell_ns;
      apb_busy = 1'b1;
      apb_transfer(kind == APB_WRITE, address, wdata, rdata, error, cycles, abandoned);
      apb_busy = 1'b0;
      phase_accesses++;
      if (address < 13'h1000) begin
        store_accesses++;
      end

      // An access that meets a core reset may end with apb_pslverr, and so
      // may one started just after it. The latter is repeated, because the
      // case files count on its effect.
      met_reset = core_fell_ns != rst_fell || !rst_n;
      recent = after_core_reset();
      if (error && recent && !met_reset && !flags[APB_FLAG_EITHER] && retries < 3) begin
        if (rdata != 32'h0) begin
          fail($sformatf("APB access to %04h after rst_n: apb_prdata %08h with apb_pslverr", address, rdata));
        end
        retries++;
        repeated++;
        attempt--;
        continue;
      end
      relaxed = flags[APB_FLAG_EITHER] || met_reset || recent;
      if (flags[APB_FLAG_EITHER]) begin
        $display("APB %s of %04h, either outcome allowed: apb_pslverr %0b", access_name(kind == APB_WRITE, 1'b0), address, error);
      end
      apb_check(kind == APB_WRITE, address, rdata, error, cycles, !relaxed && !abandoned);
      if (abandoned) begin
        fail($sformatf("APB stream access to %04h abandoned", address));
      end else if (relaxed) begin
        if (!error && (rdata & mask) != (want & mask)) begin
          fail($sformatf("APB read of %04h: %08h, expected %08h under mask %08h", address, rdata, want, mask));
        end
      end else if (error != flags[APB_FLAG_ERROR]) begin
        fail($sformatf("APB %s of %04h: apb_pslverr %0b, expected %0b", access_name(kind == APB_WRITE, 1'b0), address, error, flags[APB_FLAG_ERROR]));
      end else if (kind != APB_WRITE && (rdata & mask) != (want & mask)) begin
        if (kind == APB_POLL && attempt + 1 < int'(argument)) begin
          matched = 1'b0;
        end else begin
          fail($sformatf("APB read of %04h: %08h, expected %08h under mask %08h", address, rdata, want, mask));
        end
      end else begin
        matched = 1'b1;
      end

      // Marks for figures and the store-access bound
      if (flags[APB_FLAG_START]) begin
        mark_start_ns = apb_done_ns;
      end
      if (flags[APB_FLAG_STOP]) begin
        mark_stop_ns = apb_done_ns;
      end
      if (flags[APB_FLAG_IDLE] && cycles > idle_slowest) begin
        idle_slowest = cycles;
      end
      if (flags[APB_FLAG_BUSY]) begin
        busy_count++;
        if (cycles > busy_slowest) begin
          busy_slowest = cycles;
        end
      end
    end
  endtask

  initial begin
    logic [159:0] entry;
    int           owner;
    forever begin
      @(negedge pclk);
      while (apb_run && !apb_finished && preset_n && !apb_manual) begin
        entry = apb_mem[apb_ptr];
        owner = generation;
        case (entry[159:152])
          APB_WRITE, APB_READ, APB_POLL: begin
            apb_entry(entry);
          end
          APB_WAIT_CMD: begin
            while (apb_run && owner == generation && cmd_ptr <= int'(entry[143:128])) begin
              @(negedge pclk);
            end
          end
          APB_WAIT_FILL: begin
            while (apb_run && owner == generation && fill_ptr <= int'(entry[143:128])) begin
              @(negedge pclk);
            end
          end
          APB_WAIT_PCLK: begin
            repeat (int'(entry[143:128])) @(negedge pclk);
          end
          APB_END: begin
            apb_finished = 1'b1;
          end
          default: begin
            fail($sformatf("APB entry %0d has no known kind", apb_ptr));
            apb_finished = 1'b1;
          end
        endcase

        // A phase started meanwhile owns the pointer now.
        if (apb_run && owner == generation && !apb_finished) begin
          apb_ptr++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  realtime core_fell_ns   = 0.0;
  realtime core_rose_ns   = 0.0;
  longint  core_rose_edge = 0;
  longint  core_fell_edge = 0;
  longint  apb_fell_edge  = 0;
  bit      random_core    = 1'b0;
  bit      random_apb     = 1'b0;
  bit      scramble       = 1'b0;
  bit      scramble_cmd   = 1'b0;
  bit      scramble_fill  = 1'b0;
  int      scrambled      = 0;
  bit      apb_manual     = 1'b0;

  task automatic idle_core_inputs();
    cmd_valid = 1'b0;
    cmd_data = '0;
    fill_valid = 1'b0;
    fill_data = '0;
  endtask

  task automatic idle_apb_inputs();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic assert_core();
    rst_n = 1'b0;
    core_fell_ns = $realtime;
    core_fell_edge = cycle;
    cmd_run = 1'b0;
    fill_run = 1'b0;
    idle_core_inputs();
  endtask

  task automatic assert_apb();
    preset_n = 1'b0;
    apb_fell_edge = pcycle;
    idle_apb_inputs();
  endtask

  // Releases rst_n a quarter cycle after a rising edge, so that a command
  // driven at the next sample point is taken in the first cycle after reset.
  task automatic release_core();
    @(posedge clk);
    #(period_ns / 4.0);
    random_core = 1'b0;
    idle_core_inputs();
    rst_n = 1'b1;
    core_rose_ns = $realtime;
    core_rose_edge = pcycle;
  endtask

  // Nothing in a domain may accept a transfer while its reset is applied.
  always @(tick) begin
    if (!rst_n && cycle - core_fell_edge > RESET_SETTLE) begin
      if (cmd_ready || fill_ready || row_valid != 4'b0) begin
        fail($sformatf("rst_n applied: cmd_ready %0b fill_ready %0b row_valid %04b", cmd_ready, fill_ready, row_valid));
      end
    end
  end

  always @(negedge pclk) begin
    if (!preset_n && pcycle - apb_fell_edge > 3) begin
      if (apb_pready || apb_pslverr) begin
        fail($sformatf("preset_n applied: apb_pready %0b apb_pslverr %0b", apb_pready, apb_pslverr));
      end
    end
  end

  // Random inputs while a reset is applied, and random traffic before it
  always @(tick) begin
    if (random_core) begin
      cmd_valid = 1'($urandom);
      cmd_data = {$urandom, $urandom};
      fill_valid = 1'($urandom);
      fill_data = random_line();
    end else if (scramble) begin
      if (cmd_valid && scramble_cmd) begin
        scrambled++;
      end
      if (!cmd_valid || scramble_cmd) begin
        cmd_valid = 1'($urandom);
        cmd_data = {$urandom, $urandom};
      end
      if (!fill_valid || scramble_fill) begin
        fill_valid = 1'($urandom);
        fill_data = random_line();
      end
      scramble_cmd = cmd_ready;
      scramble_fill = fill_ready;
    end
  end

  always @(negedge pclk) begin
    if (random_apb) begin
      apb_psel = 1'($urandom);
      apb_penable = 1'($urandom);
      apb_pwrite = 1'($urandom);
      apb_paddr = 13'($urandom);
      apb_pwdata = $urandom;
    end
  end

  // ---------------------------------------------------------------------------
  // Phases
  // ---------------------------------------------------------------------------
  task automatic start_streams(int phase);
    cmd_ptr = int'(phase_word(phase, 4));
    fill_ptr = int'(phase_word(phase, 5));
    apb_ptr = int'(phase_word(phase, 6));
    cmd_finished = 1'b0;
    fill_finished = 1'b0;
    apb_finished = 1'b0;
    cmd_count = 0;
    fill_count = 0;
    fill_left = 0;
    cmd_valid = 1'b0;
    fill_valid = 1'b0;
    cmd_ready_seen = 1'b0;
    fill_ready_seen = 1'b0;
    probe_mask = '0;
    generation++;
    cmd_run = 1'b1;
    fill_run = 1'b1;
    apb_run = 1'b1;
  endtask

  task automatic start_phase(int phase);
    phase_now = phase;
    phase_flags = phase_word(phase, 0);
    warm_slices = int'(phase_word(phase, 1));
    tail_slices = int'(phase_word(phase, 2));
    cmd_stalls = 0;
    cmd_accepts = 0;
    accept_first = -1;
    accept_last = -1;
    phase_accesses = 0;
    store_accesses = 0;
    busy_count = 0;
    busy_slowest = 0;
    idle_slowest = 0;
    arm_monitor(phase);
    start_streams(phase);
    last_progress = cycle;
  endtask

  function automatic bit phase_done();
    return cmd_finished && fill_finished && apb_finished && !apb_busy && rows_complete();
  endfunction

  task automatic wait_phase();
    while (!phase_done()) begin
      @(negedge clk);
    end
    cmd_run = 1'b0;
    fill_run = 1'b0;
    apb_run = 1'b0;
  endtask

  // Checks and figures at the end of a phase
  task automatic finish_phase(int phase);
    real    rate;
    real    gbps;
    longint span;
    if (phase_flags[PHASE_PEAK] || phase_flags[PHASE_BLOCK_RATE] || phase_flags[PHASE_STREAM]) begin
      span = window_stop - window_start;
      if (window_start < 0 || window_stop < 0 || span <= 0) begin
        fail("no measurement window");
      end else begin
        rate = real'(window_slices) / real'(span);
        gbps = real'(window_slices) * 64.0 / (real'(span) * period_ns);
        if (window_slices * 1000 < longint'(phase_word(phase, 3)) * span - 1000) begin
          fail($sformatf("%0d slices in %0d cycles, %.3f per cycle, below the promised %.3f", window_slices, span, rate, real'(phase_word(phase, 3)) / 1000.0));
        end
        if (phase_flags[PHASE_PEAK]) begin
          $display("FIGURE throughput_gbps %.1f", gbps);
          $display("FIGURE peak_from_ns %.1f", window_from_ns);
          $display("FIGURE peak_to_ns %.1f", window_to_ns);

          // The fill port runs at one line per cycle beside the rows, short
          // of the few lines that the 64-line fill buffer can absorb.
          $display("fill port: %0d lines in the %0d cycles of the window", window_lines, span);
          if (window_lines < span - FILL_LINES) begin
            fail($sformatf("fill port took %0d lines in %0d cycles", window_lines, span));
          end
        end else if (phase_flags[PHASE_BLOCK_RATE]) begin
          $display("FIGURE one_slice_gbps %.1f", gbps);
        end else begin
          $display("stream rate: %0d slices in %0d cycles, %.1f GB/s", window_slices, span, gbps);
        end
      end
    end
    if (phase_flags[PHASE_LATENCY]) begin
      if (int'(phase_word(phase, 10)) != 6 + BENES_RANKS) begin
        fail($sformatf("case files expect latency %0d, the package gives %0d", phase_word(phase, 10), 6 + BENES_RANKS));
      end
      if (latency_probes != latency_issued || latency_issued == 0) begin
        fail($sformatf("%0d latency probes measured of %0d", latency_probes, latency_issued));
      end
      $display("FIGURE latency_cycles %0d", latency_worst);
    end
    if (phase_flags[PHASE_IDLE]) begin
      if (mark_start_ns <= 0.0 || mark_stop_ns <= mark_start_ns) begin
        fail("no idle window");
      end
      $display("FIGURE idle_from_ns %.1f", mark_start_ns);
      $display("FIGURE idle_to_ns %.1f", mark_stop_ns);
    end
    // Every command of the phase is taken in the cycle in which it is
    // offered, so N commands sent back to back take N cycles.
    if (phase_flags[PHASE_NO_STALL]) begin
      $display("%0d commands accepted in %0d cycles, %0d stalls", cmd_accepts, accept_last - accept_first + 1, cmd_stalls);
      if (cmd_accepts == 0 || cmd_stalls != 0 || accept_last - accept_first + 1 != cmd_accepts) begin
        fail($sformatf("%0d commands took %0d cycles with %0d stalls", cmd_accepts, accept_last - accept_first + 1, cmd_stalls));
      end
    end
    if (phase_flags[PHASE_STORE_WAIT]) begin
      $display("%0d command stalls for %0d store accesses of %0d APB accesses", cmd_stalls, store_accesses, phase_accesses);
      if (busy_count > 0) begin
        $display("store access under load: %0d pclk cycles at most, %0d at idle", busy_slowest, idle_slowest);
      end
      if (busy_count > 0 && (busy_slowest > idle_slowest + 1 || busy_slowest > APB_MAX)) begin
        fail($sformatf("store access under load took %0d pclk cycles, %0d at idle", busy_slowest, idle_slowest));
      end

      // Only a store access may take a command cycle.
      if (cmd_stalls > store_accesses) begin
        fail($sformatf("%0d command stalls for %0d store accesses", cmd_stalls, store_accesses));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset procedures
  // ---------------------------------------------------------------------------
  task automatic power_up();
    rst_n = 1'b0;
    preset_n = 1'b0;
    core_fell_edge = 0;
    apb_fell_edge = 0;
    #(RESET_NS);
    release_core();
    @(negedge pclk);
    preset_n = 1'b1;
  endtask

  // Both resets together, each released after its own length
  task automatic reset_both(int phase);
    realtime core_ns;
    realtime apb_ns;
    int      traffic;
    logic [31:0] rdata;
    logic        error;
    int          cycles;
    bit          abandoned;
    core_ns = real'(phase_word(phase, 9) & 32'hFFFF);
    apb_ns = real'(phase_word(phase, 9) >> 16);
    traffic = int'(phase_word(phase, 10));
    if (traffic > 0) begin
      monitor_on = 1'b0;
      scramble = 1'b1;
      scrambled = 0;
      repeat (traffic) @(negedge clk);
      #(period_ns / 3.0);
      scramble = 1'b0;
      $display("%0d random commands taken before both resets (%.0f ns and %.0f ns)", scrambled, core_ns, apb_ns);
    end
    assert_core();
    assert_apb();
    random_core = 1'b1;
    random_apb = 1'b1;
    monitor_on = 1'b0;
    fork
      begin
        #(core_ns - period_ns);
        release_core();
        start_phase(phase);
      end
      begin
        #(apb_ns);
        @(negedge pclk);
        random_apb = 1'b0;
        idle_apb_inputs();
        preset_n = 1'b1;

        // An access started while rst_n is still applied ends with apb_pslverr.
        if (core_ns > apb_ns + 30.0) begin
          apb_manual = 1'b1;
          apb_transfer(1'b0, 13'h1000, 32'h0, rdata, error, cycles, abandoned);
          apb_manual = 1'b0;
          if (!error || rdata != 32'h0) begin
            fail($sformatf("APB read during rst_n: apb_pslverr %0b apb_prdata %08h", error, rdata));
          end
          if (cycles > APB_MAX) begin
            fail($sformatf("APB read during rst_n took %0d pclk cycles", cycles));
          end
        end
      end
    join
  endtask

  // rst_n in each clk cycle of one APB write, then the phase again. The
  // store write must leave the old or the new entry, and the old one when
  // it starts after rst_n has fallen, because its request then meets a clk
  // side already in reset. The CTRL write must never outlive the reset,
  // because rst_n clears CTRL.
  task automatic sweep_core(int phase);
    int          entry;
    logic [12:0] address;
    logic [31:0] current;
    logic [31:0] value;
    logic [31:0] rdata;
    logic        error;
    int          cycles;
    bit          abandoned;
    int          span;
    int          offset;
    bit          control;
    realtime     setup_ns;
    realtime     done_ns;
    bit          started_in_reset;
    logic        write_error;
    int          attempts;
    int          refused;
    int          performed;
    int          late;
    int          early_offsets [EARLY_STEPS] = '{-35, -25, -15, -8, -8, -5, -5, -2, -2};
    entry = int'(phase_word(phase, 8) & 32'hFFFF);

    // Reference access, timed in clk cycles
    @(negedge pclk);
    apb_transfer(1'b1, 13'(8 * entry), 32'h5A5A_0000, rdata, error, cycles, abandoned);
    apb_transfer(1'b1, 13'(8 * entry + 4), 32'h5EED_0000, rdata, error, cycles, abandoned);
    span = int'((apb_done_ns - apb_setup_ns) / period_ns) + 2;
    apb_transfer(1'b0, 13'(8 * entry + 4), 32'h0, current, error, cycles, abandoned);
    if (error || current != 32'h5EED_0000) begin
      fail($sformatf("sweep entry reads %08h, expected 5eed0000", current));
    end

    for (int pass = 0; pass < 2; pass++) begin
      control = pass == 1;
      address = control ? 13'h1004 : 13'(8 * entry + 4);
      refused = 0;
      performed = 0;
      late = 0;

      // Negative offsets start the write's setup phase about -offset ns
      // after rst_n falls. The short ones come in pairs of opposite
      // handshake parity, because such a write still toggles the request
      // before the pclk side sees the reset.
      for (int index = 0; index < EARLY_STEPS + span + 1; index++) begin
        offset = index < EARLY_STEPS ? early_offsets[index] : index - EARLY_STEPS;
        value = control ? 32'h1 : 32'hC0DE_0000 | 32'(offset & 16'hFFFF);

        // An extra read in every other step changes the handshake's parity.
        if (index % 2 == 1) begin
          @(negedge pclk);
          apb_transfer(1'b0, 13'h1000, 32'h0, rdata, error, cycles, abandoned);
          apb_check(1'b0, 13'h1000, rdata, error, cycles, 1'b1);
        end
        fork
          begin
            if (offset < 0) begin
              @(trigger);
              repeat ((-offset - 1) / 10) @(negedge pclk);
            end
            @(negedge pclk);
            apb_transfer(1'b1, address, value, rdata, error, cycles, abandoned);
          end
          begin
            if (offset >= 0) begin
              @(apb_setup);
              repeat (offset) @(posedge clk);
            end else begin
              // Fall a set time before a falling pclk edge
              @(negedge pclk);
              #(2.0 * PCLK_HALF - real'((-offset - 1) % 10 + 1));
              @(posedge clk);
            end
            #(period_ns / 4.0);
            assert_core();
            if (offset < 0) begin
              ->trigger;
            end
            #(RESET_NS - period_ns);
            release_core();
            start_phase(phase);
          end
        join
        write_error = error;
        setup_ns = apb_setup_ns;
        done_ns = apb_done_ns;
        started_in_reset = setup_ns > core_fell_ns && setup_ns < core_rose_ns;
        if (write_error) begin
          refused++;
        end else begin
          performed++;
        end

        // Outcome of the write that met the reset
        if (rdata != 32'h0) begin
          fail($sformatf("write to %04h at reset offset %0d: apb_prdata %08h", address, offset, rdata));
        end
        if (cycles > APB_MAX) begin
          fail($sformatf("write to %04h at reset offset %0d took %0d pclk cycles", address, offset, cycles));
        end
        if (done_ns < core_fell_ns) begin
          if (write_error) begin
            fail($sformatf("write to %04h that ended before rst_n (offset %0d) has apb_pslverr", address, offset));
          end
        end else if (started_in_reset && !write_error) begin
          fail($sformatf("write to %04h started while rst_n is applied (offset %0d) ended without apb_pslverr", address, offset));
        end else if (!write_error) begin
          late++;
        end

        // First access after the reset, repeated while the pclk side still sees it
        attempts = 0;
        do begin
          @(negedge pclk);
          apb_transfer(1'b0, address, 32'h0, rdata, error, cycles, abandoned);
          attempts++;
        end while (error && after_core_reset() && attempts < 4);
        if (error) begin
          fail($sformatf("read of %04h %0d pclk cycles after rst_n (offset %0d) ends with apb_pslverr", address, apb_setup_edge - core_rose_edge, offset));
        end else if (control) begin
          if (rdata != 32'h0) begin
            fail($sformatf("CTRL reads %08h after a write at reset offset %0d, expected 0", rdata, offset));
          end
        end else if (started_in_reset && rdata != current) begin
          fail($sformatf("store write started %.1f ns into rst_n (offset %0d) was performed: entry reads %08h, expected %08h",
                         setup_ns - core_fell_ns, offset, rdata, current));
        end else if (rdata != value && (rdata != current || !write_error)) begin
          fail($sformatf("store entry after a write at reset offset %0d reads %08h, expected %08h or %08h", offset, rdata, current, value));
        end else begin
          current = rdata;
        end
        wait_phase();
      end
      $display("rst_n sweep over %0d steps of a write to %04h: %0d ended with apb_pslverr, %0d without (%0d of them after rst_n fell)",
               EARLY_STEPS + span + 1, address, refused, performed, late);
    end

    // No write is repeated later
    @(negedge pclk);
    apb_transfer(1'b0, 13'(8 * entry + 4), 32'h0, rdata, error, cycles, abandoned);
    if (error || rdata != current) begin
      fail($sformatf("sweep entry reads %08h at the end, expected %08h", rdata, current));
    end
    @(negedge pclk);
    apb_transfer(1'b0, 13'h1004, 32'h0, rdata, error, cycles, abandoned);
    if (error || rdata != 32'h0) begin
      fail($sformatf("CTRL reads %08h at the end of the sweep", rdata));
    end
  endtask

  // preset_n in each pclk cycle of one APB write, with traffic running
  task automatic sweep_apb(int phase);
    int          entry;
    int          steps;
    logic [12:0] address;
    logic [31:0] current;
    logic [31:0] value;
    logic [31:0] rdata;
    logic        error;
    int          cycles;
    bit          abandoned;
    int          offset;
    bit          control;
    int          kept;
    int          written;
    kept = 0;
    written = 0;
    entry = int'(phase_word(phase, 8) & 32'hFFFF);
    steps = int'(phase_word(phase, 8) >> 16);
    address = 13'(8 * entry + 4);
    @(negedge pclk);
    apb_transfer(1'b1, 13'(8 * entry), 32'h5A5A_0000, rdata, error, cycles, abandoned);
    apb_transfer(1'b1, address, 32'h5EED_0000, rdata, error, cycles, abandoned);
    current = 32'h5EED_0000;

    for (int step = 0; step < steps; step++) begin
      wait (sweep_steps > step);
      control = step >= steps - 4;
      offset = control ? step - (steps - 4) : step;
      value = 32'hC0DE_0000 | 32'(step);
      fork
        begin
          @(negedge pclk);
          if (control) begin
            apb_transfer(1'b1, 13'h1004, 32'h1, rdata, error, cycles, abandoned);
          end else begin
            apb_transfer(1'b1, address, value, rdata, error, cycles, abandoned);
          end
        end
        begin
          @(apb_setup);
          repeat (offset) @(negedge pclk);
          assert_apb();
          #(RESET_NS);
          preset_n = 1'b1;
        end
      join

      // First access after preset_n, in the cycle it ends
      if (control) begin
        apb_transfer(1'b0, 13'h1004, 32'h0, rdata, error, cycles, abandoned);
        if (error || rdata > 32'h1) begin
          fail($sformatf("CTRL after preset_n at offset %0d: apb_pslverr %0b, %08h", offset, error, rdata));
        end
        @(negedge pclk);
        apb_transfer(1'b1, 13'h1004, 32'h0, rdata, error, cycles, abandoned);
        @(negedge pclk);
        apb_transfer(1'b0, 13'h1004, 32'h0, rdata, error, cycles, abandoned);
        if (error || rdata != 32'h0) begin
          fail($sformatf("CTRL after clearing at offset %0d: apb_pslverr %0b, %08h", offset, error, rdata));
        end
      end else begin
        apb_transfer(1'b0, address, 32'h0, rdata, error, cycles, abandoned);
        if (error || (rdata != current && rdata != value)) begin
          fail($sformatf("store after preset_n at offset %0d: apb_pslverr %0b, %08h, expected %08h or %08h", offset, error, rdata, current, value));
        end else if (rdata == value) begin
          written++;
        end else begin
          kept++;
        end
        value = 32'hD0DE_0000 | 32'(step);
        @(negedge pclk);
        apb_transfer(1'b1, address, value, rdata, error, cycles, abandoned);
        apb_check(1'b1, address, rdata, error, cycles, 1'b1);
        @(negedge pclk);
        apb_transfer(1'b0, address, 32'h0, rdata, error, cycles, abandoned);
        if (error || rdata != value) begin
          fail($sformatf("store write after preset_n at offset %0d reads back %08h, expected %08h", offset, rdata, value));
        end
        current = value;
      end
      sweep_done++;
    end

    @(negedge pclk);
    apb_transfer(1'b0, address, 32'h0, rdata, error, cycles, abandoned);
    if (error || rdata != current) begin
      fail($sformatf("sweep entry reads %08h at the end, expected %08h", rdata, current));
    end
    $display("preset_n sweep over %0d pclk cycles of a store write: %0d abandoned writes kept the entry, %0d wrote it",
             steps - 4, kept, written);
  endtask

  // rst_n while traffic runs, a few cycles into the flagged APB access
  task automatic cut_core(int phase);
    int offset;
    offset = int'(phase_word(phase, 7) >> 16);
    @(trigger);
    repeat (offset) @(posedge clk);
    #(period_ns / 4.0);
    assert_core();
    apb_run = 1'b0;
    $display("rst_n applied in traffic: %0d %0d %0d %0d of %0d %0d %0d %0d slices delivered",
             delivered(0), delivered(1), delivered(2), delivered(3), expected(0), expected(1), expected(2), expected(3));
    #(RESET_NS - period_ns);
    release_core();
    if (phase + 1 < phase_count) begin
      start_phase(phase + 1);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------
  task automatic load(string file);
    int    handle;
    string path;
    path = {"tests/cases/", test_name, "/", file};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      abort_run($sformatf("cannot read %s", path));
    end
    $fclose(handle);
    case (file)
      "cmd.hex":    $readmemh(path, cmd_mem);
      "fill.hex":   $readmemh(path, fill_mem);
      "apb.hex":    $readmemh(path, apb_mem);
      "rows.hex":   $readmemh(path, row_mem);
      "expect.hex": $readmemh(path, expect_mem);
      "phase.hex":  $readmemh(path, phase_mem);
      default:      abort_run($sformatf("unknown case file %s", file));
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    #(RUN_LIMIT_NS);
    abort_run("run time limit");
  end

  always @(tick) begin
    if (cycle - last_progress > STALL_LIMIT) begin
      abort_run($sformatf("no progress for %0d cycles: command entry %0d, fill entry %0d, APB entry %0d, slices %0d %0d %0d %0d of %0d %0d %0d %0d",
                          STALL_LIMIT, cmd_ptr, fill_ptr, apb_ptr, delivered(0), delivered(1), delivered(2), delivered(3),
                          expected(0), expected(1), expected(2), expected(3)));
    end
  end

  initial begin
    int flags;
    if (!$value$plusargs("test=%s", test_name)) begin
      abort_run("no +test=NAME");
    end
    load("phase.hex");
    load("cmd.hex");
    load("fill.hex");
    load("apb.hex");
    load("rows.hex");
    load("expect.hex");
    phase_count = int'(phase_mem[0]);
    expect_count = int'(phase_mem[1]);
    table_count = int'(phase_mem[2]);
    if (phase_count < 1 || phase_count > PHASE_LIMIT || expect_count > EXPECT_ENTRIES || table_count > ROW_ENTRIES) begin
      abort_run($sformatf("case files give %0d phases, %0d expected slices, %0d distinct slices", phase_count, expect_count, table_count));
    end
    $display("run %s: %0d phases, %0d slices expected, clk %.3f ns", test_name, phase_count, expect_count, period_ns);

    flags = int'(phase_word(0, 0));
    if (flags[PHASE_RESET_BOTH]) begin
      random_core = 1'b1;
      random_apb = 1'b1;
      reset_both(0);
    end else begin
      power_up();
      start_phase(0);
    end

    for (int phase = 0; phase < phase_count; phase++) begin
      flags = int'(phase_word(phase, 0));
      if (phase > 0) begin
        if (flags[PHASE_RESET_BOTH]) begin
          reset_both(phase);
        end else if (flags[PHASE_RESET_CORE]) begin
          @(posedge clk);
          #(period_ns / 4.0);
          assert_core();
          #(RESET_NS - period_ns);
          release_core();
          start_phase(phase);
        end else if (!flags[PHASE_SWEEP_CORE] && phase_now != phase) begin
          @(posedge clk);
          #(period_ns / 4.0);
          start_phase(phase);
        end
      end
      if (flags[PHASE_CUT_CORE]) begin
        cut_core(phase);
        continue;
      end
      if (flags[PHASE_SWEEP_CORE]) begin
        sweep_core(phase);
        finish_phase(phase);
        continue;
      end
      if (flags[PHASE_SWEEP_APB]) begin
        sweep_apb(phase);
      end
      wait_phase();
      finish_phase(phase);
    end

    // Quiet tail: no slice may follow the last expected one.
    repeat (50) @(negedge clk);
    monitor_on = 1'b0;
    $display("APB accesses: %0d timed, %0d to %0d pclk cycles, %0d repeated after apb_pslverr just after rst_n",
             apb_count, apb_fastest, apb_slowest, repeated);
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
