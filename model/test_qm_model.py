import pytest

from qm_model import (
    BEATS, CREDIT_MAX, NEXT_FAULT, NORMAL, PREV_FAULT, RESERVED_ROWS, ROWS,
    SHARED_ROWS, REG_BIST_BASE, REG_BUFFER_USED, REG_COMMAND, REG_CONTROL, REG_DROP_COUNT,
    REG_ID, REG_QUEUE_BASE, REG_QUEUE_FAILED, REG_REPAIR_COUNT, REG_STATUS, ID_VALUE,
    ST_BIST_REFUSED, ST_CREDIT_OVERFLOW, ST_ENABLE_REFUSED, ST_IDLE, ST_QUEUE_FAILED,
    ST_REINIT_REFUSED, ST_REINIT_REQUIRED, QueueManager, queue_of,
)


def fill(model, port, cells, wait=4):
    for dest, cls, payload in cells:
        while not model.offer(port, dest, cls, payload):
            model.cycle()
        model.cycle(wait)


def give_credits(model, output, count):
    for _ in range(count):
        model.credit(output)


def payloads(model, output=None):
    return [cell.payload for out, cell in model.sent if output is None or out == output]


def drain(model, cycles=2000):
    model.cycle(cycles)


# NORMAL OPERATION

def test_registers_after_reset():
    model = QueueManager()
    assert model.read_register(REG_ID) == ID_VALUE
    assert model.read_register(REG_CONTROL) == 1
    assert model.read_register(REG_STATUS) == 1 << ST_IDLE
    assert model.read_register(0x0FFC) == 0


def test_queue_order_and_class_priority():
    model = QueueManager()
    fill(model, 0, [(3, 2, "low0"), (3, 2, "low1"), (3, 0, "high0"), (3, 0, "high1")])
    give_credits(model, 3, 4)
    drain(model)
    assert payloads(model, 3) == ["high0", "high1", "low0", "low1"]
    assert model.read_register(REG_BUFFER_USED) == 0


def test_round_robin_across_outputs():
    model = QueueManager()
    for output in range(4):
        fill(model, output, [(output, 0, (output, n)) for n in range(2)])
    for output in range(4):
        give_credits(model, output, 2)
    drain(model)
    assert payloads(model)[:4] == [(output, 0) for output in range(4)]
    for output in range(4):
        assert payloads(model, output) == [(output, 0), (output, 1)]


def test_no_credit_no_send_and_overflow():
    model = QueueManager()
    fill(model, 1, [(5, 1, "held")])
    drain(model, 100)
    assert model.sent == []
    give_credits(model, 5, CREDIT_MAX + 1)
    assert model.read_register(REG_STATUS) & 1 << ST_CREDIT_OVERFLOW
    drain(model, 100)
    assert payloads(model) == ["held"]
    assert model.credits[5] == CREDIT_MAX - 1


def test_one_read_per_cycle_at_full_load():
    model = QueueManager()
    sent_before = 0
    for cycle in range(3000):
        if cycle % BEATS == 0:
            for port in range(8):
                model.offer(port, port, 0, cycle)
        for output in range(8):
            if model.credits[output] < 4:
                model.credit(output)
        model.cycle()
        if cycle == 999:
            sent_before = len(model.sent)
    assert len(model.sent) - sent_before >= 1990


# BUFFER AND RESERVATION

def test_bank_choice_avoids_read_bank_and_reuses_rows():
    model = QueueManager()
    fill(model, 0, [(0, 0, n) for n in range(8)], wait=1)
    banks = [addr // ROWS for addr in range(1024) if model.data[addr] is not None]
    assert sorted(set(banks)) == [0, 1, 2, 3]
    give_credits(model, 0, 8)
    drain(model)
    assert payloads(model) == list(range(8))
    assert model.buffer_used() == 0


def test_reservation_keeps_rows_for_other_outputs():
    model = QueueManager()
    blocked = RESERVED_ROWS + SHARED_ROWS
    for n in range(blocked + 8):
        port = n % 4
        while not model.offer(port, 0, 0, n) and model.cycle_count < 20000:
            model.cycle()
    model.cycle(50)
    assert model.held[0] == blocked
    assert not any(model.ready(port) for port in range(4))
    fill(model, 6, [(6, 0, "other")])
    assert model.held[6] == 1
    give_credits(model, 6, 1)
    drain(model, 50)
    assert payloads(model, 6) == ["other"]


# LINK FAULTS AND REPAIR

def faulty_queue(kind, victim, xor=0, source=0, cells=6, dest=2):
    model = QueueManager()
    model.fault.link_kind = kind
    model.fault.link_victim = victim
    model.fault.link_xor = xor
    model.fault.link_source = source
    fill(model, 0, [(dest, 0, n) for n in range(cells)])
    return model


def test_next_fault_into_same_queue_keeps_order():
    # next[A] is overwritten with C by the write of next[B], so A points past B.
    model = faulty_queue(NEXT_FAULT, victim=2, source=3)
    give_credits(model, 2, 6)
    drain(model)
    assert payloads(model) == list(range(6))
    assert model.read_register(REG_REPAIR_COUNT) == 1
    assert model.queues[queue_of(2, 0)].state == NORMAL


def test_prev_fault_is_repaired():
    model = faulty_queue(PREV_FAULT, victim=3, xor=0x155)
    give_credits(model, 2, 6)
    drain(model)
    assert payloads(model) == list(range(6))
    assert model.read_register(REG_REPAIR_COUNT) == 1


def test_other_outputs_move_during_walk():
    model = faulty_queue(NEXT_FAULT, victim=2, source=5, cells=40)
    fill(model, 1, [(5, 0, "other0"), (5, 0, "other1")])
    give_credits(model, 2, 40)
    give_credits(model, 5, 2)
    drain(model, 4000)
    assert payloads(model, 2) == list(range(40))
    assert payloads(model, 5) == ["other0", "other1"]


def test_two_faults_fail_the_queue_and_reinit_restores():
    model = faulty_queue(PREV_FAULT, victim=2, xor=0x3)
    q = queue_of(2, 0)
    model.prev[model.queues[q].tail] ^= 0x5
    fill(model, 3, [(4, 1, "sound")])
    give_credits(model, 2, 6)
    give_credits(model, 4, 1)
    drain(model)
    assert model.read_register(REG_QUEUE_FAILED) == 1 << q
    assert model.read_register(REG_STATUS) & 1 << ST_QUEUE_FAILED
    assert payloads(model, 4) == ["sound"]
    used = model.read_register(REG_BUFFER_USED)

    fill(model, 0, [(2, 0, "dropped")])
    assert model.read_register(REG_DROP_COUNT) == 1
    assert model.read_register(REG_BUFFER_USED) == used

    model.write_register(REG_COMMAND, 1)
    assert model.read_register(REG_STATUS) & 1 << ST_REINIT_REFUSED
    model.write_register(REG_CONTROL, 1)
    model.write_register(REG_CONTROL, 0)
    model.write_register(REG_COMMAND, 1)
    drain(model, 10)
    assert model.read_register(REG_STATUS) & (1 << ST_REINIT_REQUIRED | 1 << ST_QUEUE_FAILED) == 0
    assert model.read_register(REG_BUFFER_USED) == 0
    assert model.read_register(REG_DROP_COUNT) == 0
    model.write_register(REG_CONTROL, 1)
    fill(model, 0, [(2, 0, "after")])
    drain(model)
    assert payloads(model, 2)[-1] == "after"


def test_reinit_keeps_staged_cells_and_credits():
    model = QueueManager()
    fill(model, 0, [(1, 0, "lost")])
    model.offer(2, 1, 0, "kept")
    model.write_register(REG_CONTROL, 0)
    model.write_register(REG_COMMAND, 1)
    drain(model, 20)
    assert model.read_register(REG_QUEUE_BASE + 4 * queue_of(1, 0)) == 1
    give_credits(model, 1, 3)
    drain(model, 20)
    assert payloads(model) == ["kept"]
    assert model.credits[1] == 2


# BIST

@pytest.mark.parametrize("macro, row", [(5, 17), (16, 100), (22, 63)])
def test_bist_fails_only_the_stuck_macro(macro, row):
    model = QueueManager()
    model.fault.stuck_macro = macro
    model.fault.stuck_row = row
    model.write_register(REG_CONTROL, 0)
    for index in (macro, 0 if macro else 1):
        model.write_register(REG_BIST_BASE + 4 * index, 1)
    assert model.read_register(REG_STATUS) & 1 << ST_REINIT_REQUIRED
    drain(model, 6000)
    assert model.read_register(REG_BIST_BASE + 4 * macro) == 0b110 | row << 8
    other = 0 if macro else 1
    assert model.read_register(REG_BIST_BASE + 4 * other) == 0b010

    model.write_register(REG_CONTROL, 1)
    assert model.read_register(REG_CONTROL) == 0
    assert model.read_register(REG_STATUS) & 1 << ST_ENABLE_REFUSED
    model.write_register(REG_COMMAND, 1)
    drain(model, 2)
    model.write_register(REG_CONTROL, 1)
    assert model.read_register(REG_CONTROL) == 1


def test_bist_refused_with_traffic_or_cells():
    model = QueueManager()
    model.write_register(REG_BIST_BASE, 1)
    assert model.read_register(REG_STATUS) & 1 << ST_BIST_REFUSED
    fill(model, 0, [(0, 0, "cell")])
    model.write_register(REG_CONTROL, 0)
    model.write_register(REG_BIST_BASE, 1)
    assert model.read_register(REG_BIST_BASE) == 0
    assert model.read_register(REG_STATUS) & 1 << ST_BIST_REFUSED
