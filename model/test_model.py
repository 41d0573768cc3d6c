# -----------------------------------------------------------------------------
# test_model.py : unit tests of the reference model
# -----------------------------------------------------------------------------
import pytest

from swz_model import (
    ADDR_CTRL, ADDR_ERROR, ADDR_ID, ADDR_STATUS, ERROR_BAD_CMD, ERROR_OP3, ID_VALUE,
    LANES, OP_RESERVED, OP_ROTATE, OP_SHIFT, OP_STRIDE, STATUS_FENCE_WAIT,
    STATUS_FILL_BUSY, Block, Descriptor, OrderError, fence_command, fill_command,
    full_rate_condition, gbps, longest_shortfall, int_to_line, latency_cycles, line_to_int,
    permute_command, permute_lanes, promised_slices_per_cycle, reserved_command,
    stride_source, window, window_lanes,
)

LANE_VALUES = tuple(range(100, 100 + LANES))


def numbered_line(first):
    return tuple(first + j for j in range(LANES))


def loaded_block(lines=8, partitions=(0,)):
    """Block with lines 0 to lines-1 filled in the given partitions and fenced."""
    block = Block()
    for partition in partitions:
        block.command(fill_command(partition, 0, lines))
        for line in range(lines):
            block.fill_push(numbered_line(1000 * (partition + 1) + 100 * line))
    block.command(fence_command(0xF, True))
    return block


def store_descriptor(block, entry, descriptor):
    value = descriptor.pack()
    block.apb_write(8 * entry, value & 0xFFFF_FFFF)
    block.apb_write(8 * entry + 4, value >> 32)
    block.apb_seen_by_commands()


# -----------------------------------------------------------------------------
# Operations on hand-worked examples
# -----------------------------------------------------------------------------
def test_rotate_by_five():
    out = permute_lanes(OP_ROTATE, 5, LANE_VALUES)
    assert out[0] == 105
    assert out[26] == 131
    assert out[27] == 100
    assert out[31] == 104


def test_shift_fills_zero():
    out = permute_lanes(OP_SHIFT, 5, LANE_VALUES)
    assert out[0] == 105
    assert out[26] == 131
    assert out[27:] == (0, 0, 0, 0, 0)


def test_shift_by_zero_is_identity():
    assert permute_lanes(OP_SHIFT, 0, LANE_VALUES) == LANE_VALUES


def test_stride_amount_zero():
    # c = 1: a 16 x 2 block, read out by columns
    out = permute_lanes(OP_STRIDE, 0, LANE_VALUES)
    assert out[:4] == (100, 102, 104, 106)
    assert out[15] == 130
    assert out[16:20] == (101, 103, 105, 107)
    assert out[31] == 131


def test_stride_amount_three():
    # c = 4: a 2 x 16 block, so lanes interleave the two rows
    out = permute_lanes(OP_STRIDE, 3, LANE_VALUES)
    assert out[:6] == (100, 116, 101, 117, 102, 118)
    assert out[30:] == (115, 131)


@pytest.mark.parametrize("c", [1, 2, 3, 4])
def test_stride_is_a_transpose(c):
    columns = 1 << c
    rows = LANES // columns
    matrix = [[LANE_VALUES[r * columns + k] for k in range(columns)] for r in range(rows)]
    transposed = [matrix[r][k] for k in range(columns) for r in range(rows)]
    assert list(permute_lanes(OP_STRIDE, c - 1, LANE_VALUES)) == transposed


@pytest.mark.parametrize("amount", range(32))
def test_stride_wraps_every_four(amount):
    assert permute_lanes(OP_STRIDE, amount, LANE_VALUES) == permute_lanes(OP_STRIDE, amount % 4, LANE_VALUES)


@pytest.mark.parametrize("amount", range(32))
def test_stride_is_a_permutation(amount):
    assert sorted(stride_source(i, amount) for i in range(LANES)) == list(range(LANES))


@pytest.mark.parametrize("amount", [0, 7, 31])
def test_reserved_op_rotates(amount):
    assert permute_lanes(OP_RESERVED, amount, LANE_VALUES) == permute_lanes(OP_ROTATE, amount, LANE_VALUES)


# -----------------------------------------------------------------------------
# Windows, lines and fields
# -----------------------------------------------------------------------------
def test_window_spans_two_lines():
    lines = [numbered_line(100 * line) for line in range(128)]
    lanes = window_lanes(lines, window(5, 2))
    assert lanes[0] == 508
    assert lanes[23] == 531
    assert lanes[24] == 600
    assert lanes[31] == 607


def test_window_wraps_to_line_zero():
    lines = [numbered_line(100 * line) for line in range(128)]
    lanes = window_lanes(lines, window(127, 7))
    assert lanes[:4] == (12728, 12729, 12730, 12731)
    assert lanes[4:6] == (0, 1)


def test_line_packing():
    value = line_to_int(LANE_VALUES)
    assert value & 0xFFFF == 100
    assert value >> (16 * 31) == 131
    assert int_to_line(value) == LANE_VALUES


def test_descriptor_fields():
    descriptor = Descriptor(op=2, base=0x3A5, step=0x3FF, amount=17, amount_step=3, count=200, upper=0xABCDEF)
    value = descriptor.pack()
    assert value & 0x3 == 2
    assert value >> 2 & 0x3FF == 0x3A5
    assert value >> 12 & 0x3FF == 0x3FF
    assert value >> 22 & 0x1F == 17
    assert value >> 27 & 0x1F == 3
    assert value >> 32 & 0xFF == 200
    assert value >> 40 == 0xABCDEF
    assert Descriptor.unpack(value) == descriptor


def test_descriptor_negative_step_wraps():
    descriptor = Descriptor(op=0, base=window(0, 1), step=0x3F8, amount=30, amount_step=1, count=2)
    assert descriptor.slice_list() == [(1, 30), (1017, 31), (1009, 0)]


def test_command_fields():
    assert permute_command(0x1FF, 0xA) == 0x000A_01FF
    assert fill_command(3, 120, 16) == 1 << 62 | 3 << 16 | 15 << 8 | 120
    assert fill_command(0, 0, 128) == 1 << 62 | 127 << 8
    assert fence_command(0x5, True) == 2 << 62 | 1 << 20 | 0x5 << 16
    assert reserved_command() >> 62 == 3


# -----------------------------------------------------------------------------
# Commands in a block
# -----------------------------------------------------------------------------
def test_permute_runs_each_masked_partition():
    block = loaded_block(partitions=(0, 2))
    store_descriptor(block, 4, Descriptor(OP_ROTATE, window(1, 0), 8, 1, 0, 1))
    block.command(permute_command(4, 0x5))
    assert block.parts[0].rows == [numbered_line(1101)[:31] + (1100,), numbered_line(1201)[:31] + (1200,)]
    assert block.parts[2].rows[0][0] == 3101
    assert block.parts[1].rows == []


def test_empty_mask_has_no_effect():
    block = loaded_block()
    store_descriptor(block, 0, Descriptor(OP_RESERVED, window(0, 0), 0, 0, 0, 0))
    block.command(permute_command(0, 0x0))
    assert block.error == 0
    assert all(part.rows == [] for part in block.parts)


def test_op3_and_reserved_command_set_error():
    block = loaded_block()
    store_descriptor(block, 0, Descriptor(OP_RESERVED, window(0, 0), 0, 0, 0, 0))
    block.command(permute_command(0, 0x1))
    assert block.error == ERROR_OP3
    block.command(reserved_command())
    assert block.error == ERROR_OP3 | ERROR_BAD_CMD


def test_fill_lines_follow_command_order():
    block = Block()
    first = numbered_line(10)
    second = numbered_line(20)
    third = numbered_line(30)
    block.fill_push(first)
    block.command(fill_command(1, 127, 2))
    block.command(fill_command(3, 5, 1))
    assert block.parts[1].lines[127] == first
    block.fill_push(second)
    block.fill_push(third)
    assert block.parts[1].lines[0] == second
    assert block.parts[3].lines[5] == third


def test_fill_buffer_overflow_is_rejected():
    block = Block()
    for _ in range(64):
        block.fill_push(numbered_line(0))
    with pytest.raises(OrderError):
        block.fill_push(numbered_line(0))


# -----------------------------------------------------------------------------
# FENCE ordering
# -----------------------------------------------------------------------------
def test_fill_then_permute_needs_fence():
    block = loaded_block()
    store_descriptor(block, 0, Descriptor(OP_ROTATE, window(2, 0), 0, 0, 0, 0))
    block.command(fill_command(0, 2, 1))
    block.fill_push(numbered_line(7000))
    with pytest.raises(OrderError):
        block.command(permute_command(0, 0x1))


def test_fence_orders_fill_before_permute():
    block = loaded_block()
    store_descriptor(block, 0, Descriptor(OP_ROTATE, window(2, 0), 0, 0, 0, 0))
    block.command(fill_command(0, 2, 1))
    block.command(fence_command(0x1, True))
    block.command(permute_command(0, 0x1))
    assert block.parts[0].rows == []
    assert block.status() == STATUS_FILL_BUSY | STATUS_FENCE_WAIT
    block.fill_push(numbered_line(7000))
    assert block.parts[0].rows == [numbered_line(7000)]
    assert block.status() == 0


def test_permute_then_fill_needs_fence():
    block = loaded_block()
    store_descriptor(block, 0, Descriptor(OP_ROTATE, window(2, 0), 0, 0, 0, 0))
    block.command(permute_command(0, 0x1))
    with pytest.raises(OrderError):
        block.command(fill_command(0, 2, 1))


def test_fence_orders_permute_before_fill():
    block = loaded_block()
    store_descriptor(block, 0, Descriptor(OP_ROTATE, window(2, 0), 0, 0, 0, 0))
    block.command(permute_command(0, 0x1))
    block.command(fence_command(0x1, False))
    block.command(fill_command(0, 2, 1))
    block.fill_push(numbered_line(7000))
    assert block.parts[0].rows == [numbered_line(1200)]


def test_staged_window_served_until_flush():
    block = loaded_block()
    store_descriptor(block, 0, Descriptor(OP_ROTATE, window(2, 1), 0, 0, 0, 0))
    block.command(permute_command(0, 0x1))
    block.rows_drained()
    block.command(fill_command(0, 2, 2))
    block.fill_push(numbered_line(7000))
    block.fill_push(numbered_line(8000))
    block.command(fence_command(0x0, True))
    block.command(permute_command(0, 0x1))
    old = block.parts[0].rows[0]
    assert block.parts[0].rows[1] == old
    block.command(fence_command(0x1, False))
    block.command(permute_command(0, 0x1))
    assert block.parts[0].rows[2] == numbered_line(7004)[:28] + numbered_line(8000)[:4]


def test_staging_keeps_two_windows():
    # Windows {1,0} to {4,0} leave {4,0} in cur and {3,0} in prev.
    block = loaded_block()
    store_descriptor(block, 0, Descriptor(OP_ROTATE, window(1, 0), 8, 0, 0, 3))
    store_descriptor(block, 1, Descriptor(OP_ROTATE, window(3, 0), 8, 0, 0, 1))
    store_descriptor(block, 2, Descriptor(OP_ROTATE, window(1, 0), 0, 0, 0, 0))
    block.command(permute_command(0, 0x1))
    assert block.parts[0].reads == 4
    block.command(permute_command(1, 0x1))
    assert block.parts[0].reads == 4
    assert block.parts[0].hits == 2
    block.command(permute_command(2, 0x1))
    assert block.parts[0].reads == 5


def test_commands_wait_behind_fence():
    block = loaded_block()
    store_descriptor(block, 0, Descriptor(OP_ROTATE, window(0, 0), 0, 0, 0, 0))
    block.command(fill_command(0, 20, 1))
    block.command(fence_command(0x0, True))
    block.command(permute_command(0, 0x1))
    block.command(reserved_command())
    assert block.error == 0
    block.fill_push(numbered_line(0))
    assert block.error == ERROR_BAD_CMD
    assert len(block.parts[0].rows) == 1


def test_full_fill_queue_holds_commands():
    block = loaded_block()
    for partition in range(4):
        block.command(fill_command(partition, 40, 1))
    block.command(reserved_command())
    assert block.error == 0
    block.fill_push(numbered_line(0))
    assert block.error == ERROR_BAD_CMD


# -----------------------------------------------------------------------------
# APB
# -----------------------------------------------------------------------------
def test_store_low_word_waits_for_high_word():
    block = Block()
    block.apb_write(0x18, 0x1111_1111)
    block.apb_write(0x1C, 0x2222_2222)
    assert block.store[3] == 0x2222_2222_1111_1111
    block.apb_write(0x18, 0x3333_3333)
    assert block.store[3] == 0x2222_2222_1111_1111
    assert block.apb_read(0x18) == (0x1111_1111, False)
    block.apb_write(0x3C, 0x4444_4444)
    assert block.store[7] == 0x4444_4444_3333_3333
    assert block.apb_read(0x18) == (0x1111_1111, False)
    assert block.apb_read(0x3C) == (0x4444_4444, False)


def test_register_map():
    block = Block()
    assert block.apb_read(ADDR_ID) == (ID_VALUE, False)
    assert block.apb_read(ADDR_ID + 3) == (ID_VALUE, False)
    assert block.apb_write(ADDR_CTRL, 0xFFFF_FFFF) is False
    assert block.apb_read(ADDR_CTRL) == (1, False)
    assert block.apb_read(0x1010) == (0, True)
    assert block.apb_write(0x1FFC, 1) is True
    assert block.apb_write(ADDR_ID, 0) is False
    assert block.apb_write(ADDR_STATUS, 0) is False
    assert block.apb_read(ADDR_STATUS) == (0, False)


def test_holding_register_kept_over_register_writes():
    block = Block()
    block.apb_write(0x40, 0x1111_1111)
    for address in (ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_ERROR, 0x1010, 0x1FFC):
        block.apb_write(address, 0x2222_2222)
    block.apb_write(0x44, 0x3333_3333)
    assert block.apb_read(0x40) == (0x1111_1111, False)
    assert block.apb_read(0x44) == (0x3333_3333, False)


def test_error_write_one_to_clear():
    block = Block()
    block.error = ERROR_OP3 | ERROR_BAD_CMD
    block.apb_write(ADDR_ERROR, 0)
    assert block.error == 3
    block.apb_write(ADDR_ERROR, ERROR_BAD_CMD)
    assert block.apb_read(ADDR_ERROR) == (ERROR_OP3, False)


def test_fill_level_in_status():
    block = Block()
    for _ in range(5):
        block.fill_push(numbered_line(0))
    assert block.status() == 5 << 6


def test_store_write_then_permute_needs_wait():
    block = loaded_block()
    value = Descriptor(OP_ROTATE, window(0, 0), 0, 0, 0, 0).pack()
    block.apb_write(0, value & 0xFFFF_FFFF)
    block.apb_write(4, value >> 32)
    with pytest.raises(OrderError):
        block.command(permute_command(0, 0x1))


def test_core_reset_keeps_store():
    block = loaded_block()
    store_descriptor(block, 0, Descriptor(OP_ROTATE, window(0, 0), 0, 0, 0, 0))
    block.apb_write(ADDR_CTRL, 1)
    block.error = ERROR_OP3
    block.command(permute_command(0, 0x1))
    block.core_reset()
    assert block.ctrl == 0
    assert block.error == 0
    assert block.parts[0].current is None
    assert block.store[0] is not None
    assert block.holding is not None


# -----------------------------------------------------------------------------
# Cycle figures
# -----------------------------------------------------------------------------
def test_latency():
    assert latency_cycles(3) == 9
    assert latency_cycles(4) == 10


def test_four_slices_round_robin_is_full_rate():
    stream = [(1 << p, 4) for p in range(4)]
    assert full_rate_condition(stream)
    assert gbps(promised_slices_per_cycle(stream)) == 256.0


def test_three_slices_are_below_full_rate():
    stream = [(1 << p, 3) for p in range(4)]
    assert not full_rate_condition(stream)
    assert promised_slices_per_cycle(stream) == 3.0


def test_store_traffic_needs_five_slices():
    four = [(1 << p, 4) for p in range(4)]
    five = [(1 << p, 5) for p in range(4)]
    assert not full_rate_condition(four, store_traffic=True)
    assert full_rate_condition(five, store_traffic=True)


def test_one_slice_descriptors_give_64_gbps():
    stream = [(1 << p, 1) for p in range(4)]
    assert gbps(promised_slices_per_cycle(stream)) == 64.0


def in_turn(lengths):
    """PERMUTEs to the partitions in turn, shifted by one command a partition."""
    return [(1 << p, lengths[(number + p) % len(lengths)])
            for number in range(len(lengths)) for p in range(4)]


def test_short_runs_within_eight_slices_are_full_rate():
    for lengths in ((2, 2, 2, 10), (1, 2, 2, 11), (1, 1, 2, 12), (2, 2, 2, 2, 12),
                    (3,) * 7 + (11,)):
        assert full_rate_condition(in_turn(lengths)), lengths
        assert gbps(promised_slices_per_cycle(in_turn(lengths))) == 256.0


def test_runs_more_than_eight_slices_short_promise_nothing():
    for lengths in ((1, 1, 1, 13), (1, 1, 1, 9, 4, 4, 4, 8)):
        assert longest_shortfall([s for m, s in in_turn(lengths) if m == 1]) == 9
        assert not full_rate_condition(in_turn(lengths)), lengths
        with pytest.raises(ValueError):
            promised_slices_per_cycle(in_turn(lengths))


def test_broadcast_permute_counts_once():
    assert full_rate_condition([(0xF, 4)])
    assert promised_slices_per_cycle([(0xF, 4)]) == 4.0
