// -----------------------------------------------------------------------------
// swz_seq.sv : command sequencer, credits, FENCE and store arbitration
// -----------------------------------------------------------------------------
module swz_seq (
  input  logic        clk,
  input  logic        rst_n,

  // Command port
  input  logic        cmd_valid,
  input  logic [63:0] cmd_data,
  output logic        cmd_ready,
  output logic        command_read,
  output logic [8:0]  command_index,

  // Descriptor store
  input  logic        store_request,
  output logic        store_grant,
  input  logic [1:0]  store_op,

  // Partitions
  output logic [3:0]  desc_load,
  output logic [3:0]  flush_load,
  output logic [3:0]  credit_busy,
  input  logic [3:0]  desc_done,
  input  logic [3:0]  part_busy,

  // Fill engine
  output logic        fill_push,
  output logic [1:0]  fill_part,
  output logic [6:0]  fill_first,
  output logic [6:0]  fill_last,
  input  logic [2:0]  fill_count,
  input  logic        fill_pop,
  input  logic        fill_idle,

  // Status and errors
  output logic [3:0]  status_part_busy,
  output logic        status_fill_busy,
  output logic        status_fence_wait,
  output logic        op3_event,
  output logic        bad_cmd_event
);

  import swz_pkg::*;

  logic accept;

  assign accept = cmd_valid & cmd_ready;

  // ---------------------------------------------------------------------------
  // Command register
  // ---------------------------------------------------------------------------
  logic        command_valid;
  logic [1:0]  command_type;
  logic [20:0] command_fields;
  logic        is_permute;
  logic        is_fill;
  logic        is_fence;
  logic        is_reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= accept;
    end
  end

  // Type and fields load in every cycle and are read only where
  // command_valid marks an accepted command, so no clock gate's enable
  // hangs on cmd_valid, which arrives late from the port budget.
  always_ff @(posedge clk) begin
    command_type   <= cmd_data[63:62];
    command_fields <= cmd_data[20:0];
  end

  assign is_permute  = command_valid & (command_type == CMD_PERMUTE);
  assign is_fill     = command_valid & (command_type == CMD_FILL);
  assign is_fence    = command_valid & (command_type == CMD_FENCE);
  assign is_reserved = command_valid & (command_type == CMD_RSVD);

  // ---------------------------------------------------------------------------
  // Store read
  // ---------------------------------------------------------------------------
  // The store reads in the cycle after each one in which cmd_ready is high,
  // at the index held in the command register, and the data are used only
  // where that cycle holds an accepted command. Taken from the port, the
  // address pins had no clock arrival that met both the 550 ps input budget
  // and the macros' hold at the top (route-top-31), so they start from
  // registers and a PERMUTE dispatches one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_read <= 1'b0;
    end else begin
      command_read <= cmd_ready;
    end
  end

  assign command_index = command_fields[8:0];

  // ---------------------------------------------------------------------------
  // Dispatch
  // ---------------------------------------------------------------------------
  logic [3:0] permute_mask;

  assign permute_mask = {4{is_permute}} & command_fields[19:16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_load <= '0;
    end else begin
      desc_load <= permute_mask;
    end
  end

  assign op3_event     = (desc_load != '0) & (store_op == OP_RSVD);
  assign bad_cmd_event = is_reserved;

  assign fill_push  = is_fill;
  assign fill_part  = command_fields[17:16];
  assign fill_first = command_fields[6:0];
  assign fill_last  = command_fields[14:8];

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  // A descriptor holds one credit of its partition from the edge that loads
  // it into the dispatch register to the edge after its desc_done pulse. The
  // partition keeps QUEUE_DEPTH queued descriptors and the running one, and
  // every descriptor it holds is also counted here, so at most
  // QUEUE_DEPTH + 1 credits are ever held and the queue cannot overflow.
  // cmd_ready for the next cycle is high only if one more descriptor for every
  // partition would still fit after the commands in the command and dispatch
  // registers and the one accepted in this cycle, each counted against the
  // partitions that its own mask names.
  localparam int CREDITS = QUEUE_DEPTH + 1;

  logic [2:0] credit_used [4];
  logic [2:0] credit_next [4];
  logic [3:0] credit_room_if_idle;
  logic [3:0] credit_room_if_accept;

  for (genvar p = 0; p < 4; p++) begin : g_credit
    assign credit_next[p]           = credit_used[p] + 3'(desc_load[p]) - 3'(desc_done[p]);
    assign credit_room_if_idle[p]   = credit_next[p] + 3'(permute_mask[p]) < 3'(CREDITS);
    assign credit_room_if_accept[p] = credit_next[p] + 3'(permute_mask[p]) < 3'(CREDITS - 1);
    assign credit_busy[p]           = credit_used[p] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_used[p] <= '0;
      end else begin
        credit_used[p] <= credit_next[p];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // FILL queue room
  // ---------------------------------------------------------------------------
  logic [2:0] fill_next;
  logic       fill_room_if_idle;
  logic       fill_room_if_accept;

  assign fill_next           = fill_count + 3'(fill_push) - 3'(fill_pop);
  assign fill_room_if_idle   = fill_next < 3'(FILL_QUEUE);
  assign fill_room_if_accept = fill_next < 3'(FILL_QUEUE - 1);

  // ---------------------------------------------------------------------------
  // FENCE
  // ---------------------------------------------------------------------------
  // Once a FENCE holds, no command is accepted, so a unit found idle stays
  // idle and the idle check can be registered before the flush is sent.
  logic       fence_hold;
  logic       fence_fire;
  logic [3:0] fence_parts;
  logic       fence_fill;
  logic [3:0] part_idle;
  logic       fence_clear;
  logic       fence_hold_next;

  assign part_idle       = ~credit_busy & ~part_busy;
  assign fence_clear     = ((part_idle | ~fence_parts) == 4'hf) & (fill_idle | ~fence_fill);
  assign fence_hold_next = is_fence | (fence_hold & ~fence_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_hold <= 1'b0;
      fence_fire <= 1'b0;
    end else begin
      fence_hold <= fence_hold_next;
      fence_fire <= fence_hold & ~fence_fire & fence_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (is_fence) begin
      fence_parts <= command_fields[19:16];
      fence_fill  <= command_fields[20];
    end
  end

  assign flush_load = {4{fence_fire}} & fence_parts;

  // ---------------------------------------------------------------------------
  // Store arbitration
  // ---------------------------------------------------------------------------
  // An APB store access takes the first cycle with no command read, which
  // follows a cycle with cmd_ready low. After it has waited seven cycles,
  // cmd_ready is held low for one cycle, so it takes the store in the ninth.
  logic [2:0] store_wait;
  logic       store_force;

  assign store_grant = store_request & ~command_read;
  assign store_force = store_request & ~store_grant & cmd_ready & (store_wait == 3'd6);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_wait <= '0;
    end else if (store_grant) begin
      store_wait <= '0;
    end else if (store_request && cmd_ready && !store_force) begin
      store_wait <= store_wait + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Command ready
  // ---------------------------------------------------------------------------
  // The command accepted in this cycle counts by its own type and mask: a
  // PERMUTE against the partitions that it names, a FILL against the queue,
  // a FENCE holds cmd_ready low, and a reserved command counts against
  // nothing. Room after each case is prepared from registered state, and
  // cmd_valid with the type and mask bits of cmd_data, which arrive late
  // from the port budget, only steer the muxes in front of the register.
  logic       ready_common;
  logic       ready_if_idle;
  logic [3:0] credit_room_after_permute;
  logic       ready_after_permute;
  logic       ready_after_fill;
  logic       ready_after_accept;

  assign ready_common        = ~fence_hold_next & ~store_force;
  assign ready_if_idle       = (credit_room_if_idle == 4'hf) & fill_room_if_idle & ready_common;
  assign ready_after_fill    = (credit_room_if_idle == 4'hf) & fill_room_if_accept & ready_common;

  for (genvar p = 0; p < 4; p++) begin : g_room
    assign credit_room_after_permute[p] = cmd_data[16 + p] ? credit_room_if_accept[p]
                                                           : credit_room_if_idle[p];
  end

  assign ready_after_permute = (credit_room_after_permute == 4'hf) & fill_room_if_idle & ready_common;

  always_comb begin
    case (cmd_data[63:62])
      CMD_PERMUTE: ready_after_accept = ready_after_permute;
      CMD_FILL:    ready_after_accept = ready_after_fill;
      CMD_FENCE:   ready_after_accept = 1'b0;
      default:     ready_after_accept = ready_if_idle;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else if (accept) begin
      cmd_ready <= ready_after_accept;
    end else begin
      cmd_ready <= ready_if_idle;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  assign status_part_busy  = credit_busy | part_busy | desc_load | permute_mask;
  assign status_fill_busy  = ~fill_idle | fill_push;
  assign status_fence_wait = fence_hold | is_fence;

endmodule
