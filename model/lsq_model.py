# ==============================================================================
# lsq_model.py : program-order reference model of lsq
# ==============================================================================

from dataclasses import dataclass, field

LOAD = 0
STORE = 1
BARRIER = 2

ECC_NONE = 0
ECC_CORRECTED = 1
ECC_UNCORRECTABLE = 2

ADDRESS_MASK = (1 << 37) - 1


# ------------------------------------------------------------------------------
# Instructions
# ------------------------------------------------------------------------------

@dataclass
class Load:
    address: int
    mask: int
    issue_delay: int = 1
    miss_count: int = 0
    response_low: bool = False
    branch_flush: int = 0
    flush_after_sta: int = 0
    kind: int = LOAD


@dataclass
class Store:
    address: int
    mask: int
    data: int
    inject_low: int = 0
    inject_high: int = 0
    address_delay: int = 1
    data_delay: int = 1
    data_at_head: bool = False
    kind: int = STORE


@dataclass
class Barrier:
    code: int
    argument: int = 0
    kind: int = BARRIER


@dataclass
class LoadResult:
    data: int
    error_bytes: int


@dataclass
class StoreResult:
    low: int
    high: int
    drain_error: bool


@dataclass
class Outcome:
    loads: dict = field(default_factory=dict)
    stores: dict = field(default_factory=dict)
    drains: list = field(default_factory=list)
    memory: dict = field(default_factory=dict)


# ------------------------------------------------------------------------------
# SEC-DED (39,32) Hsiao code
# ------------------------------------------------------------------------------

def hsiao_columns():
    """Weight-three columns of seven check bits, one per data bit."""
    columns = []
    for value in range(128):
        if bin(value).count("1") == 3:
            columns.append(value)
    return columns[:32]


COLUMNS = hsiao_columns()


def encode(word):
    check = 0
    for bit in range(32):
        if (word >> bit) & 1:
            check ^= COLUMNS[bit]
    return check


def decode(word, check):
    """Return (corrected word, outcome) for a 32-bit half and its check bits."""
    syndrome = encode(word) ^ check
    if syndrome == 0:
        return word, ECC_NONE
    if syndrome in COLUMNS:
        return word ^ (1 << COLUMNS.index(syndrome)), ECC_CORRECTED
    if bin(syndrome).count("1") == 1:
        return word, ECC_CORRECTED
    return word, ECC_UNCORRECTABLE


def classify(data, flip):
    """Outcome of reading a half written as data and stored with flip applied."""
    check = encode(data)
    corrected, outcome = decode(data ^ flip, check)
    if outcome == ECC_CORRECTED and corrected != data:
        raise ValueError("miscorrection of flip pattern %08x" % flip)
    if outcome == ECC_NONE and flip:
        raise ValueError("undetected flip pattern %08x" % flip)
    return outcome


# ------------------------------------------------------------------------------
# Byte masks
# ------------------------------------------------------------------------------

def byte_mask(mask):
    wide = 0
    for lane in range(8):
        if (mask >> lane) & 1:
            wide |= 0xFF << (8 * lane)
    return wide


def merge(old, new, mask):
    wide = byte_mask(mask)
    return (old & ~wide) | (new & wide)


# ------------------------------------------------------------------------------
# Program order
# ------------------------------------------------------------------------------

def run(program, cache):
    """Expected load bytes, drains and ECC outcomes in program order.

    Whatever the timing of issue, replay, flush and drain, a retired load holds
    for each byte the youngest older store's byte, else the cache's. A store
    with an uncorrectable error leaves unknown bytes behind it, which are
    marked in error_bytes and not checked.
    """
    memory = dict(cache)
    unknown = {}
    outcome = Outcome()

    for position, item in enumerate(program):
        if item.kind == STORE:
            low = classify(item.data & 0xFFFFFFFF, item.inject_low)
            high = classify(item.data >> 32, item.inject_high)
            drain_error = ECC_UNCORRECTABLE in (low, high)
            outcome.stores[position] = StoreResult(low, high, drain_error)
            outcome.drains.append((position, item.address, item.mask, item.data, drain_error))
            old = memory.get(item.address, 0)
            memory[item.address] = merge(old, item.data, item.mask)
            poisoned = unknown.get(item.address, 0) & ~item.mask
            if drain_error:
                poisoned |= item.mask
            unknown[item.address] = poisoned & 0xFF

        elif item.kind == LOAD:
            value = memory.get(item.address, 0) & byte_mask(item.mask)
            error_bytes = unknown.get(item.address, 0) & item.mask
            outcome.loads[position] = LoadResult(value, error_bytes)

    outcome.memory = memory
    return outcome


# ------------------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------------------

CASE_MAGIC = 0x4C5351434153450A

def case_words(program, cache, result):
    """Words of a case file, as the testbench reads them with $readmemh.

    Header: magic, instruction count, cache entry count, reserved. Then one
    address and data pair per cache entry, then four words per instruction.
    Bit 16 of the timing word is a load's flush mode (two bits) or a store's
    data-at-head flag. Bits 21:20 of a load's timing word, when not zero, are
    the cycles from the sta_ handshake of the store before the load to a flush
    at the load.
    """
    words = [CASE_MAGIC, len(program), len(cache), 0]
    for address in sorted(cache):
        words.append(address)
        words.append(cache[address])

    for position, item in enumerate(program):
        if item.kind == LOAD:
            load = result.loads[position]
            head = (LOAD << 60) | (item.miss_count << 56) | (int(item.response_low) << 55)
            head |= (item.mask << 40) | item.address
            timing = item.issue_delay | (item.branch_flush << 16) | (item.flush_after_sta << 20)
            words += [head, load.data, load.error_bytes, timing]
        elif item.kind == STORE:
            store = result.stores[position]
            head = (STORE << 60) | (item.mask << 40) | item.address
            timing = item.address_delay | (item.data_delay << 8) | (int(item.data_at_head) << 16)
            timing |= (store.low << 32) | (store.high << 34) | (int(store.drain_error) << 36)
            words += [head, item.data, (item.inject_high << 32) | item.inject_low, timing]
        else:
            words += [BARRIER << 60, item.argument, item.code, 0]
    return words


def write_case(path, program, cache, generator, note):
    result = run(program, cache)
    words = case_words(program, cache, result)
    with open(path, "w") as handle:
        handle.write("// Generated by %s, do not edit.\n" % generator)
        handle.write("// %s\n" % note)
        for word in words:
            handle.write("%016x\n" % word)
    return result


def read_case(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def check_case(path):
    """Rebuild the program of a case file and compare the expected values."""
    words = read_case(path)
    if words[0] != CASE_MAGIC:
        raise ValueError("%s: bad magic" % path)
    count, entries = words[1], words[2]
    cache = {}
    index = 4
    for _ in range(entries):
        cache[words[index]] = words[index + 1]
        index += 2

    program = []
    expected = []
    for _ in range(count):
        head, second, third, fourth = words[index:index + 4]
        index += 4
        kind = head >> 60
        address = head & ADDRESS_MASK
        mask = (head >> 40) & 0xFF
        if kind == LOAD:
            program.append(Load(address, mask))
            expected.append((second, third))
        elif kind == STORE:
            program.append(Store(address, mask, second, third & 0xFFFFFFFF, third >> 32))
            expected.append(None)
        else:
            program.append(Barrier(third, second))
            expected.append(None)

    result = run(program, cache)
    for position, value in enumerate(expected):
        if value is None:
            continue
        load = result.loads[position]
        if (load.data, load.error_bytes) != value:
            raise ValueError("%s: load %d differs" % (path, position))
    return len(program)


if __name__ == "__main__":
    import sys
    for name in sys.argv[1:]:
        print("%s: %d instructions agree" % (name, check_case(name)))
