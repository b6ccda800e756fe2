import sys
import traceback

from backstay_model import BackstayModel, Memory, CAUSE_BEYOND_LIMIT, CAUSE_ENTRY_WRITE_ERROR, \
    CAUSE_HEAP_DISABLED, CAUSE_HEAP_ERROR, CAUSE_L1_NOT_PRESENT, IRQ_DATA_ERROR, IRQ_FAULT, \
    IRQ_POOL_EMPTY, IRQ_POOL_ERROR

ROOT = 0x100
LEVEL2 = 0x101
POOL_BASE = 0x8000000
HEAP_BASE = 0x100


# SETUP
def make(pool_pages=8, limit=4096, pool_words=64):
    memory = Memory()
    memory.write64(ROOT << 14, (LEVEL2 << 14) | 1)
    model = BackstayModel(memory)
    for word in range(pool_pages // 2):
        low = 0x1000 + 2 * word
        memory.write64(POOL_BASE + 8 * word, low | ((low + 1) << 32))
    model.reg_write(0x020, POOL_BASE & 0xFFFFFFFF)
    model.reg_write(0x024, POOL_BASE >> 32)
    model.reg_write(0x028, pool_words)
    model.reg_write(0x02C, pool_pages // 2)
    model.reg_write(0x034, 1)
    model.reg_write(HEAP_BASE + 0, ROOT)
    model.reg_write(HEAP_BASE + 4, limit)
    model.reg_write(HEAP_BASE + 8, 1)
    return model


def address(page, beat=0, heap=0):
    return (heap << 36) | (page << 14) | (beat << 4)


def level2_entry(model, page):
    return model.memory.read64((LEVEL2 << 14) + 8 * page)


def data_at(model, physical):
    return model.memory.read(physical, 16)


# CHECKS
def check_grant_and_issue():
    model = make()
    model.write(0, address(3, 1), 0x11)
    model.write(1, address(3, 2), 0x22)
    model.write(0, address(5), 0x33)
    entry = level2_entry(model, 3)
    assert entry & 1, "entry written present"
    ppn = entry >> 14
    assert ppn == 0x1007, hex(ppn)
    assert data_at(model, (ppn << 14) | 0x10) == 0x11
    assert data_at(model, (ppn << 14) | 0x20) == 0x22
    assert level2_entry(model, 5) >> 14 == 0x1006
    assert model.reg_read(0x038) == 6
    assert model.reg_read(0x004) & 1, "idle"


def check_present_entry_needs_no_grant():
    model = make()
    model.memory.write64((LEVEL2 << 14) + 8 * 9, (0x777 << 14) | 1)
    model.write(2, address(9, 3), 0xAB, 0x0001)
    assert model.reg_read(0x038) == 8
    assert data_at(model, (0x777 << 14) | 0x30) == 0xAB
    assert model.issued == [(2, (0x777 << 14) | 0x30, 0xAB, 0x0001)]


def check_faults_and_first_record():
    model = make(limit=10)
    model.write(0, address(12), 1)
    model.write(0, address(2048), 2)
    model.write(1, address(0, heap=3), 3)
    assert model.reg_read(0x040) == 3
    assert model.reg_read(0x010) == (1 << 31) | CAUSE_BEYOND_LIMIT
    assert model.reg_read(0x014) == address(12)
    assert model.reg_read(0x008) & IRQ_FAULT
    model.reg_write(0x010, 0)
    model.reg_write(HEAP_BASE + 4, 4096)
    model.write(1, address(2048), 4)
    assert model.reg_read(0x040) == 4, "limit written while enabled is ignored"
    assert model.reg_read(0x010) == (1 << 31) | CAUSE_BEYOND_LIMIT
    model.reg_write(0x010, 0)
    model.reg_write(HEAP_BASE + 8, 0)
    model.reg_write(HEAP_BASE + 4, 4096)
    model.reg_write(HEAP_BASE + 8, 1)
    model.write(1, address(2048), 5)
    assert model.reg_read(0x010) == (1 << 31) | CAUSE_L1_NOT_PRESENT
    model.reg_write(0x010, 0)
    model.write(1, address(0, heap=3), 6)
    assert model.reg_read(0x010) == (1 << 31) | (3 << 16) | CAUSE_HEAP_DISABLED


def check_pool_empty_then_extend():
    model = make(pool_pages=2)
    model.write(0, address(1), 0xA)
    model.write(0, address(2), 0xB)
    model.write(0, address(3, 0), 0xC0)
    model.write(1, address(3, 1), 0xC1)
    model.write(0, address(3, 0), 0xC2)
    model.write(0, address(1, 1), 0xD)
    assert model.reg_read(0x004) & 4, "pool empty"
    assert model.reg_read(0x008) & IRQ_POOL_EMPTY
    assert model.reg_read(0x01C) == 1
    assert len(model.issued) == 3
    model.memory.write64(POOL_BASE + 8, 0x2000 | (0x2001 << 32))
    model.reg_write(0x02C, 2)
    ppn = level2_entry(model, 3) >> 14
    assert ppn == 0x2001, hex(ppn)
    assert data_at(model, ppn << 14) == 0xC2, "one address twice from one port: the later write stays"
    port0 = [item[2] for item in model.issued_by_port(0) if item[1] == ppn << 14]
    assert port0 == [0xC0, 0xC2], "replays of one page leave in arrival order"
    assert model.reg_read(0x01C) == 0
    assert model.reg_read(0x004) & 1


def check_disable_while_waiting_and_enable_pending():
    model = make(pool_pages=0)
    model.write(0, address(4), 1)
    model.write(1, address(4, 1), 2)
    assert model.reg_read(0x01C) == 1
    model.reg_write(0x010, 0)
    model.reg_write(HEAP_BASE + 8, 0)
    assert model.reg_read(0x040) == 2
    assert not model.reg_read(0x010) & (1 << 31), "a disable records no fault"
    assert model.reg_read(0x01C) == 0
    assert level2_entry(model, 4) == 0
    model.reg_write(HEAP_BASE + 8, 1)
    assert model.reg_read(HEAP_BASE + 8) == 1


def check_enable_waits_for_live_entry():
    model = make(pool_pages=0)
    model.reg_write(HEAP_BASE + 16, ROOT)
    model.reg_write(HEAP_BASE + 20, 4096)
    model.reg_write(HEAP_BASE + 24, 1)
    model.write(0, address(7, heap=1), 1)
    model.write(0, address(8), 2)
    model.reg_write(HEAP_BASE + 8, 0)
    assert model.reg_read(0x01C) == 3, "the faulted heap 0 replay sits behind the heap 1 head"
    model.reg_write(HEAP_BASE + 8, 1)
    assert model.reg_read(HEAP_BASE + 8) == 2, "enable pending"
    model.write(1, address(9), 3)
    assert model.discarded[-1][2] == "disabled"
    model.reg_write(HEAP_BASE + 24, 0)
    assert model.reg_read(0x01C) == 0
    assert model.reg_read(HEAP_BASE + 8) == 1
    assert model.reg_read(0x040) == 3


def check_entry_write_error():
    model = make()
    model.memory.write_errors.append(((LEVEL2 << 14) + 8 * 6, (LEVEL2 << 14) + 8 * 7))
    model.write(0, address(6), 1)
    assert model.reg_read(0x010) == (1 << 31) | CAUSE_ENTRY_WRITE_ERROR
    assert model.reg_read(0x038) == 8, "page pushed back"
    assert model.reg_read(HEAP_BASE + 8) & 4
    model.reg_write(0x010, 0)
    model.write(0, address(9), 2)
    assert model.reg_read(0x010) == (1 << 31) | CAUSE_HEAP_ERROR
    assert model.reg_read(0x040) == 2


def check_refill_error_and_data_error():
    model = make(pool_pages=4)
    model.reg_write(0x034, 0)
    model.memory.read_errors.append((POOL_BASE + 16, POOL_BASE + 24))
    model.reg_write(0x02C, 4)
    model.reg_write(0x034, 1)
    assert model.reg_read(0x004) & 0x18 == 0x18, "pool stopped with error"
    assert model.reg_read(0x008) & IRQ_POOL_ERROR
    assert model.reg_read(0x030) == 2
    assert model.reg_read(0x038) == 4
    model.memory.write_errors.append((0x1003 << 14, 0x1004 << 14))
    model.write(3, address(1, 2), 5)
    assert model.reg_read(0x044) == 1
    assert model.reg_read(0x048) == (0x1003 << 14) | 0x20
    assert model.reg_read(0x008) & IRQ_DATA_ERROR


def check_replay_fifo_full_holds_port():
    model = make(pool_pages=0)
    for beat in range(70):
        model.write(2, address(11, beat), beat)
    model.write(1, address(12), 0x55)
    assert len(model.replay[2]) == 64
    assert len(model.backlog[2]) == 6
    assert len(model.replay[1]) == 1
    model.memory.write64(POOL_BASE, 0x3000 | (0x3001 << 32))
    model.reg_write(0x02C, 1)
    assert len(model.backlog[2]) == 0
    ppn = level2_entry(model, 11) >> 14
    for beat in range(70):
        assert data_at(model, (ppn << 14) | (beat << 4)) == beat
    assert level2_entry(model, 12) >> 14 != ppn


def check_write_after_fault_window_misses_again():
    model = make(pool_pages=0)
    model.write(1, address(6), 1)
    model.write(2, address(7), 2)
    model.write(3, address(8), 3)
    model.write(0, address(9), 4)
    model.write(0, address(6, 1), 5)
    model.memory.write_errors.append(((LEVEL2 << 14) + 8 * 6, (LEVEL2 << 14) + 8 * 7))
    model.memory.write64(POOL_BASE, 0x2000 | (0x2001 << 32))
    model.reg_write(0x02C, 1)
    assert model.reg_read(0x010) == (1 << 31) | CAUSE_ENTRY_WRITE_ERROR
    assert model.reg_read(0x040) == 1
    assert len(model.issued) == 2
    assert model.reg_read(0x01C) == 1, "port 0 replays page 6 behind page 9, which still waits"

    # Page 6's faulted entry is still live, but a write after the fault misses it.
    model.reg_write(0x010, 0)
    model.write(2, address(6, 2), 6)
    assert model.reg_read(0x010) == (1 << 31) | CAUSE_HEAP_ERROR, "the miss meets the heap error"
    assert model.reg_read(0x040) == 2

    model.memory.write64(POOL_BASE + 8, 0x3000 | (0x3001 << 32))
    model.reg_write(0x02C, 2)
    assert model.reg_read(0x01C) == 0
    assert model.reg_read(0x040) == 3, "port 0's replay of page 6 is discarded with the old entry"
    assert data_at(model, (0x3001 << 14)) == 4


def check_irq_clear_and_enable():
    model = make(limit=1)
    model.reg_write(0x00C, IRQ_FAULT)
    model.write(0, address(5), 1)
    assert model.fault_irq == 1
    model.reg_write(0x008, IRQ_FAULT)
    assert model.fault_irq == 0
    model.write(0, address(6), 1)
    assert model.fault_irq == 1, "a new fault after a clear sets the bit again"
    assert model.reg_read(0x000) == 0xA0


def check_pool_empty_interrupt_on_rising_edge():
    model = make(pool_pages=2)
    model.write(0, address(1), 1)
    model.write(0, address(2), 2)
    model.write(0, address(3), 3)
    assert model.reg_read(0x004) & 4, "pool empty"
    assert model.reg_read(0x008) & IRQ_POOL_EMPTY
    model.reg_write(0x008, IRQ_POOL_EMPTY)
    model.write(1, address(4), 4)
    assert not model.reg_read(0x008) & IRQ_POOL_EMPTY, "a second waiting entry raises nothing"
    model.memory.write64(POOL_BASE + 8, 0x2000 | (0x2001 << 32))
    model.reg_write(0x02C, 2)
    assert not model.reg_read(0x004) & 4
    model.write(2, address(5), 5)
    assert model.reg_read(0x008) & IRQ_POOL_EMPTY, "pool empty rises again"


def check_pool_consumer_kept_while_stopped():
    model = make(pool_pages=4, pool_words=8)
    assert model.reg_read(0x030) == 2
    model.reg_write(0x034, 0)
    model.reg_write(0x028, 6)
    assert model.reg_read(0x030) == 2, "a size write keeps the consumer"
    model.reg_write(0x028, 2)
    assert model.reg_read(0x030) == 0, "a consumer at or beyond the size returns to 0"


def check_unaligned_access_has_no_effect():
    model = make()
    assert model.reg_write(0x00E, 0xF) is False
    assert model.reg_read(0x00C) == 0
    assert model.reg_read(0x011) is None
    assert model.reg_write(0x00C, IRQ_FAULT) is True


def check_checker_fails_on_bad_expectation():
    model = make()
    model.write(0, address(3), 0x11)
    try:
        assert data_at(model, (0x1007 << 14)) == 0x12
    except AssertionError:
        return
    raise AssertionError("a wrong expectation was not caught")


# RUN
def main():
    checks = [(name, function) for name, function in sorted(globals().items())
              if name.startswith("check_")]
    failed = 0
    for name, function in checks:
        try:
            function()
            print("PASS", name)
        except Exception:
            failed += 1
            print("FAIL", name)
            traceback.print_exc()
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
