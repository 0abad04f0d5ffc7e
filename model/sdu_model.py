"""Lizardite-SDU reference model"""

from collections import Counter as Multiset
from dataclasses import dataclass

COUNT_MAX = (1 << 20) - 1
COUNTERS = 2048
PARTITIONS = 4
ERRLOG_DEPTH = 64
ERROR_COUNT_MAX = (1 << 32) - 1

IDLE, ARMED, FIRED, POISONED = 0, 1, 2, 3
CODE_THRESHOLD, CODE_ECC = 0, 1
CLASS_ERROR = 3

OP_ARM, OP_DISARM, OP_READ, OP_INJECT = 1, 2, 3, 4

CNT_INDEX = 0x000
CNT_CONFIG = 0x004
CNT_CONTROL = 0x008
CNT_COMMAND = 0x00C
CNT_COUNT = 0x010
CNT_SETTINGS = 0x014
DESC_DATA = (0x020, 0x024, 0x028, 0x02C)
DESC_WRITE = 0x030
ERRLOG_POP = 0x040
ERRLOG_SOURCE = 0x044
ERRLOG_LEVEL = 0x048
ERROR_COUNT = 0x04C

# Bits that a read of each register defines; 0 means the value is not specified
READ_MASK = {
    CNT_INDEX: 0x000007FF,
    CNT_CONFIG: 0xFFFFFFFF,
    CNT_CONTROL: 0x007F7F01,
    CNT_COMMAND: 0x00000000,
    CNT_COUNT: 0x007FFFFF,
    CNT_SETTINGS: 0xFFFFFFFF,
    DESC_DATA[0]: 0xFFFFFFFF,
    DESC_DATA[1]: 0xFFFFFFFF,
    DESC_DATA[2]: 0xFFFFFFFF,
    DESC_DATA[3]: 0xFFFFFFFF,
    DESC_WRITE: 0x00000000,
    ERRLOG_POP: 0x807FFFFF,
    ERRLOG_SOURCE: 0xFFFFFFFF,
    ERRLOG_LEVEL: 0x0000007F,
    ERROR_COUNT: 0xFFFFFFFF,
}


def read_mask(addr):
    return READ_MASK.get(addr & 0xFFC, 0xFFFFFFFF)


# (64,57) extended Hamming code of the counter word

DATA_POSITIONS = [p for p in range(1, 64) if p & (p - 1)]
assert len(DATA_POSITIONS) == 57


def bit_position(bit):
    """Code position of a bit of the stored word (0 for the overall parity bit)."""
    if bit < 57:
        return DATA_POSITIONS[bit]
    if bit < 63:
        return 1 << (bit - 57)
    return 0


def ecc_encode(data):
    word = data & ((1 << 57) - 1)
    for j in range(6):
        parity = 0
        for i, pos in enumerate(DATA_POSITIONS):
            if pos >> j & 1:
                parity ^= data >> i & 1
        word |= parity << (57 + j)
    word |= (bin(word).count("1") & 1) << 63
    return word


def ecc_decode(word):
    """Return (status, data) with status 'ok', 'corrected' or 'double'."""
    syndrome = 0
    for bit in range(63):
        if word >> bit & 1:
            syndrome ^= bit_position(bit)
    parity = bin(word).count("1") & 1
    if syndrome == 0 and parity == 0:
        return "ok", word & ((1 << 57) - 1)
    if parity == 1:
        if syndrome == 0:
            fixed = word ^ (1 << 63)
        else:
            bit = 57 + syndrome.bit_length() - 1 if syndrome & (syndrome - 1) == 0 \
                else DATA_POSITIONS.index(syndrome)
            fixed = word ^ (1 << bit)
        return "corrected", fixed & ((1 << 57) - 1)
    return "double", None


@dataclass
class Counter:
    count: int = 0
    threshold: int = 0
    task: int = 0
    cls: int = 0
    rearm: int = 0
    state: int = IDLE
    resident: bool = False
    flips: int = 0

    def data(self):
        return (self.count | self.threshold << 20 | self.task << 40 | self.cls << 50
                | self.rearm << 52 | self.state << 53)

    def clear(self, state):
        self.count = self.threshold = self.task = self.cls = self.rearm = 0
        self.state = state


@dataclass
class Fire:
    code: int
    cls: int
    task: int
    index: int
    source: int


class SduModel:
    """Transaction-level model of sdu_top as seen at its ports."""

    def __init__(self):
        self.table = {}
        self.dispatched = Multiset()
        self.reset_core()

    # Resets

    def reset_core(self):
        self.counters = [Counter() for _ in range(COUNTERS)]
        self.index = 0
        self.config = 0
        self.control = 0
        self.staging = [0, 0, 0, 0]
        self.count_reg = 0
        self.settings_reg = 0
        self.errlog = []
        self.errlog_source = 0
        self.error_count = 0
        self.pending_inject = {}
        self.refires = []
        self.fires = []

    # Counter updates

    def update(self, index, incr, source, settle=True):
        """Apply one notification; return the fires that it causes.

        With settle=False a rearmed counter fires once and its re-fire waits in
        the re-fire queue, behind updates that the partition had already admitted.
        """
        counter = self.counters[index]
        fires = []
        if self._touch(index, source, fires):
            return fires
        if counter.state == POISONED:
            return fires
        if counter.state in (IDLE, FIRED):
            counter.count = min(counter.count + incr, COUNT_MAX)
            return fires
        total = counter.count + incr
        if total < counter.threshold:
            counter.count = total
            return fires
        if counter.rearm:
            self._fire(Fire(CODE_THRESHOLD, counter.cls, counter.task, index, source), fires)
            counter.count = min(total - counter.threshold, COUNT_MAX)
            if counter.count >= counter.threshold:
                self.refires.append((index, source))
            if settle:
                fires += self.settle_refires()
        else:
            self._fire(Fire(CODE_THRESHOLD, counter.cls, counter.task, index, source), fires)
            counter.count = min(total, COUNT_MAX)
            counter.state = FIRED
        return fires

    def settle_refires(self):
        """Run the queued re-fires, each an update of increment 0 with its fire's source."""
        fires = []
        while self.refires:
            index, source = self.refires.pop(0)
            fires += self.update(index, 0, source, settle=False)
        return fires

    def _fire(self, fire, fires):
        fires.append(fire)
        self.fires.append(fire)
        if fire.cls == CLASS_ERROR:
            self.error_count = min(self.error_count + 1, ERROR_COUNT_MAX)
            if len(self.errlog) < ERRLOG_DEPTH:
                self.errlog.append(fire)
        else:
            self.dispatched[fire.task] += 1

    def _touch(self, index, source, fires):
        """Bring a counter into its buffer; return True when its word is uncorrectable."""
        counter = self.counters[index]
        if counter.resident:
            return False
        counter.resident = True
        if not counter.flips:
            return False
        word = ecc_encode(counter.data()) ^ counter.flips
        counter.flips = 0
        status, _ = ecc_decode(word)
        if status != "double":
            return False
        counter.clear(POISONED)
        self._fire(Fire(CODE_ECC, CLASS_ERROR, 0, index, source), fires)
        return True

    def evict_partition(self, partition):
        """Every buffered counter of a partition has been written back."""
        inject = self.pending_inject.get(partition)
        for index in range(partition, COUNTERS, PARTITIONS):
            counter = self.counters[index]
            if not counter.resident:
                continue
            counter.resident = False
            if inject and inject[0] == index:
                counter.flips = inject[1]
                del self.pending_inject[partition]
                inject = None

    def evict_all(self):
        for partition in range(PARTITIONS):
            self.evict_partition(partition)

    # Counter operations

    def counter_op(self, op, index):
        """Run a CNT_COMMAND; return pslverr."""
        counter = self.counters[index]
        fires = []
        if op == OP_ARM:
            threshold = self.config & COUNT_MAX
            cls = self.config >> 30 & 3
            if cls == CLASS_ERROR or threshold == 0:
                return 1
            if self._touch(index, 0, fires):
                return 0
            counter.count = 0
            counter.threshold = threshold
            counter.task = self.config >> 20 & 0x3FF
            counter.cls = cls
            counter.rearm = self.control & 1
            counter.state = ARMED
            return 0
        if op == OP_DISARM:
            if self._touch(index, 0, fires):
                return 0
            counter.state = IDLE
            return 0
        if op == OP_READ:
            self._touch(index, 0, fires)
            self.count_reg = counter.count | counter.state << 20 | counter.rearm << 22
            self.settings_reg = counter.threshold | counter.task << 20 | counter.cls << 30
            return 0
        if op == OP_INJECT:
            if self._touch(index, 0, fires):
                return 0
            mask = 0
            if self.control >> 14 & 1:
                mask ^= 1 << (self.control >> 8 & 63)
            if self.control >> 22 & 1:
                mask ^= 1 << (self.control >> 16 & 63)
            self.pending_inject[index & 3] = (index, mask)
            return 0
        return 1

    # APB registers

    def apb_write(self, addr, data):
        """Return pslverr of an APB write."""
        addr &= 0xFFC
        data &= 0xFFFFFFFF
        if addr == CNT_INDEX:
            self.index = data & 0x7FF
        elif addr == CNT_CONFIG:
            self.config = data
        elif addr == CNT_CONTROL:
            self.control = data & READ_MASK[CNT_CONTROL]
        elif addr == CNT_COMMAND:
            return self.counter_op(data & 7, self.index)
        elif addr in DESC_DATA:
            self.staging[DESC_DATA.index(addr)] = data
        elif addr == DESC_WRITE:
            value = 0
            for word in reversed(self.staging):
                value = value << 32 | word
            self.table[data & 0x3FF] = value
        return 0

    def apb_read(self, addr):
        """Return (pslverr, data) of an APB read."""
        addr &= 0xFFC
        if addr == CNT_INDEX:
            return 0, self.index
        if addr == CNT_CONFIG:
            return 0, self.config
        if addr == CNT_CONTROL:
            return 0, self.control
        if addr == CNT_COUNT:
            return 0, self.count_reg
        if addr == CNT_SETTINGS:
            return 0, self.settings_reg
        if addr in DESC_DATA:
            return 0, self.staging[DESC_DATA.index(addr)]
        if addr == ERRLOG_POP:
            if not self.errlog:
                return 0, 0
            fire = self.errlog.pop(0)
            self.errlog_source = fire.source
            return 0, 1 << 31 | fire.code << 21 | fire.task << 11 | fire.index
        if addr == ERRLOG_SOURCE:
            return 0, self.errlog_source
        if addr == ERRLOG_LEVEL:
            return 0, len(self.errlog)
        if addr == ERROR_COUNT:
            return 0, self.error_count
        return 0, 0

    # Views for the expected results

    def counter_registers(self, index):
        """CNT_COUNT and CNT_SETTINGS that a read command of this counter gives."""
        counter = self.counters[index]
        if counter.flips and not counter.resident:
            status, _ = ecc_decode(ecc_encode(counter.data()) ^ counter.flips)
            if status == "double":
                return POISONED << 20, 0
        return (counter.count | counter.state << 20 | counter.rearm << 22,
                counter.threshold | counter.task << 20 | counter.cls << 30)

    # Error log meetings

    def update_meeting_pop(self, index, incr, source):
        """Apply an update whose error fire reaches the log in the cycle of an ERRLOG_POP.

        Both see the log as it was before that cycle, so an empty log gives the pop 0 and a full
        one drops the fire. Return the pop's (pslverr, data) and the fires.
        """
        if len(self.errlog) < ERRLOG_DEPTH:
            pop = self.apb_read(ERRLOG_POP)
            return pop, self.update(index, incr, source)
        fires = self.update(index, incr, source)
        return self.apb_read(ERRLOG_POP), fires


def notification(index, incr, source):
    return (source & 0xFFFFFFFF) << 32 | (incr & COUNT_MAX) << 12 | (index & 0x7FF)


def self_test():
    model = SduModel()
    assert ecc_encode(0) == 0
    for bit in range(64):
        word = ecc_encode(0x1234_5678_9ABC_DEF & ((1 << 57) - 1))
        status, data = ecc_decode(word ^ 1 << bit)
        assert status == "corrected" and data == 0x1234_5678_9ABC_DEF & ((1 << 57) - 1)
    assert ecc_decode(ecc_encode(77) ^ 0b101)[0] == "double"

    # Arm with rearm, k times the threshold gives k fires
    model.apb_write(CNT_INDEX, 9)
    model.apb_write(CNT_CONFIG, 5 | 17 << 20 | 1 << 30)
    model.apb_write(CNT_CONTROL, 1)
    assert model.apb_write(CNT_COMMAND, OP_ARM) == 0
    assert len(model.update(9, 15, 1)) == 3
    assert model.counters[9].count == 0 and model.dispatched[17] == 3

    # Saturation after the subtraction
    model.apb_write(CNT_INDEX, 10)
    model.apb_write(CNT_CONFIG, 0xFFFFF)
    model.apb_write(CNT_CONTROL, 0)
    model.apb_write(CNT_COMMAND, OP_ARM)
    model.update(10, 0xFFFF0, 2)
    assert len(model.update(10, 0x20, 3)) == 1
    assert model.counters[10].count == COUNT_MAX and model.counters[10].state == FIRED

    # Saturation after the subtraction: the second update merges ahead of the first one's re-fire
    model.apb_write(CNT_INDEX, 14)
    model.apb_write(CNT_CONFIG, 0x7FFFF | 19 << 20)
    model.apb_write(CNT_CONTROL, 1)
    model.apb_write(CNT_COMMAND, OP_ARM)
    fires = model.update(14, 0xFFFFF, 4, settle=False) + model.update(14, 0xFFFFF, 5, settle=False)
    assert model.counters[14].count == COUNT_MAX
    fires += model.settle_refires()
    assert len(fires) == 4 and model.counters[14].count == 1

    # Refused arms and operations
    model.apb_write(CNT_CONFIG, 3 << 30 | 4)
    assert model.apb_write(CNT_COMMAND, OP_ARM) == 1
    model.apb_write(CNT_CONFIG, 0)
    assert model.apb_write(CNT_COMMAND, OP_ARM) == 1
    assert model.apb_write(CNT_COMMAND, 5) == 1

    # Double error poisons and logs
    model.apb_write(CNT_INDEX, 6)
    model.apb_write(CNT_CONTROL, 3 << 8 | 1 << 14 | 40 << 16 | 1 << 22)
    model.apb_write(CNT_COMMAND, OP_INJECT)
    model.evict_partition(2)
    fires = model.update(6, 1, 0xABCD)
    assert fires[0].cls == CLASS_ERROR and model.counters[6].state == POISONED
    assert model.apb_read(ERRLOG_POP)[1] == 1 << 31 | 1 << 21 | 6
    assert model.apb_read(ERRLOG_SOURCE)[1] == 0xABCD
    print("sdu_model self-test passed")


if __name__ == "__main__":
    self_test()
