"""Transaction-level reference model of the stlf store-to-load forwarding buffer.

The model follows the specification's rules for stores, loads, the drain and the
protocol errors. It has no notion of cycles: a call is one event at the pins, and
events are applied in the order in which the calls are made.
"""

from dataclasses import dataclass, field

ENTRIES = 19
SLICES = 4
SECTOR_BYTES = 32
ADDRESS_MASK = (1 << 48) - 1


def is_older(group_age, load_age):
    """Group g is older than a load of age a when (a - g) mod 256 lies in 1 to 128."""
    return 1 <= (load_age - group_age) % 256 <= 128


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def slice_of(sector):
    return sector & 3


@dataclass
class Beat:
    addr: int
    stride: int
    size: int
    count: int
    data: bytes
    attr: int = 0
    age: int | None = None
    last: bool = True

    def element_addresses(self):
        stride = sign_extend(self.stride, 32)
        return [(self.addr + i * stride) & ADDRESS_MASK for i in range(self.count)]


@dataclass
class Fragment:
    sector: int
    mask: int
    data: bytearray

    @property
    def slice(self):
        return slice_of(self.sector)


def beat_fragments(beat):
    """Fragments of one beat, one per sector, sectors in order of first touch.

    Element i covers bytes 8i to 8i + size - 1 of the beat data. A later element
    wins on a byte that two elements write.
    """
    fragments = {}
    for i, element in enumerate(beat.element_addresses()):
        for j in range(beat.size):
            address = (element + j) & ADDRESS_MASK
            sector, offset = address >> 5, address & 31
            fragment = fragments.setdefault(sector, Fragment(sector, 0, bytearray(SECTOR_BYTES)))
            fragment.mask |= 1 << offset
            fragment.data[offset] = beat.data[8 * i + j]
    return list(fragments.values())


@dataclass
class Entry:
    sector: int
    age: int
    order: int
    mask: int = 0
    data: bytearray = field(default_factory=lambda: bytearray(SECTOR_BYTES))
    bad: int = 0


@dataclass
class Group:
    age: int
    attr: int
    beats: int = 0
    closed: bool = False
    committed: bool = False
    overflow: bool = False
    counts: list = field(default_factory=lambda: [0] * SLICES)
    writes_left: int = 0


class Slice:
    def __init__(self, index):
        self.index = index
        self.entries = []
        self.inject = False
        self.fragments = 0
        self.coalesces = 0
        self.dropped = 0
        self.loads = 0
        self.extra_passes = 0
        self.forward_errors = 0
        self.drain_errors = 0
        self.allocations = 0

    def write(self, fragment, age):
        """Coalesce into the group's entry for the sector, else allocate the tail.

        Returns False when the group breaks the capacity rule and the fragment is dropped.
        """
        for entry in self.entries:
            if entry.age == age and entry.sector == fragment.sector:
                self._store(entry, fragment)
                self.fragments += 1
                self.coalesces += 1
                return True
        if len(self.entries) >= ENTRIES:
            if all(entry.age == age for entry in self.entries):
                self.dropped += 1
                return False
            raise RuntimeError("slice full of older groups: the fragment waits for the drain")
        entry = Entry(fragment.sector, age, self.allocations)
        self.allocations += 1
        self._store(entry, fragment)
        self.entries.append(entry)
        self.fragments += 1
        return True

    def _store(self, entry, fragment):
        for offset in range(SECTOR_BYTES):
            if fragment.mask >> offset & 1:
                entry.mask |= 1 << offset
                entry.data[offset] = fragment.data[offset]
                entry.bad = (entry.bad | 1 << offset) if self.inject else (entry.bad & ~(1 << offset))

    def group_entries(self, age):
        return [entry for entry in self.entries if entry.age == age]

    def remove_groups(self, ages):
        self.entries = [entry for entry in self.entries if entry.age not in ages]

    def merge(self, sector, load_age, memory_data):
        """Per byte, the youngest older group's byte, else the memory byte."""
        seen = [entry for entry in self.entries if entry.sector == sector and is_older(entry.age, load_age)]
        seen.sort(key=lambda entry: (load_age - entry.age) % 256)
        data = bytearray(memory_data)
        hit = 0
        err = False
        winner = [None] * SECTOR_BYTES
        for offset in range(SECTOR_BYTES):
            for entry in seen:
                if entry.mask >> offset & 1:
                    hit |= 1 << offset
                    data[offset] = entry.data[offset]
                    err |= bool(entry.bad >> offset & 1)
                    winner[offset] = entry.order
                    break
        passes = 1
        for bank in range(8):
            distinct = {winner[offset] for offset in range(4 * bank, 4 * bank + 4)} - {None}
            passes = max(passes, len(distinct))
        self.loads += 1
        self.extra_passes += passes - 1
        self.forward_errors += err
        return bytes(data), hit, err, passes


@dataclass
class DrainWrite:
    sector: int
    mask: int
    data: bytes
    attr: int
    err: bool
    age: int


class Block:
    def __init__(self):
        self.slices = [Slice(k) for k in range(SLICES)]
        self.groups = []
        self.expected_age = None
        self.protocol_errors = 0
        self.stray_acks = 0
        self.outstanding = []
        self.written = []
        self.done = []

    # store intake

    def beat(self, beat):
        """One beat taken at the pins. Returns the group's age."""
        if not self.groups or self.groups[-1].closed:
            age = beat.age if self.expected_age is None else self.expected_age
            if beat.age is not None and beat.age != age:
                self.protocol_errors += 1
            self.groups.append(Group(age, beat.attr))
            self.expected_age = (age + 1) % 256
        group = self.groups[-1]
        if beat.attr != group.attr and group.beats > 0:
            self.protocol_errors += 1
        group.beats += 1
        for fragment in beat_fragments(beat):
            if not self.slices[fragment.slice].write(fragment, group.age):
                group.overflow = True
        if beat.last:
            group.closed = True
            for k, slice_ in enumerate(self.slices):
                group.counts[k] = len(slice_.group_entries(group.age))
            group.writes_left = sum(group.counts)
            self.written.append(group.age)
        return group.age

    def group(self, beats, age=None):
        for i, beat in enumerate(beats):
            beat.last = i == len(beats) - 1
            if i == 0 and age is not None:
                beat.age = age
        return [self.beat(beat) for beat in beats][0]

    def commit(self):
        for group in self.groups:
            if not group.committed:
                group.committed = True
                return group.age
        self.protocol_errors += 1
        return None

    def squash(self, age):
        ages = [group.age for group in self.groups]
        if age not in ages or self.groups[ages.index(age)].committed:
            self.protocol_errors += 1
            return False
        index = ages.index(age)
        removed = {group.age for group in self.groups[index:]}
        self.groups = self.groups[:index]
        for slice_ in self.slices:
            slice_.remove_groups(removed)
        self.written = [written for written in self.written if written not in removed]
        self.expected_age = age
        return True

    # drain

    def drain(self):
        """Writes of the oldest committed, closed group that is not yet drained."""
        for group in self.groups:
            if group.committed and group.closed and not getattr(group, "drained", False):
                group.drained = True
                writes = []
                for slice_ in self.slices:
                    for entry in sorted(slice_.group_entries(group.age), key=lambda entry: entry.order):
                        parity = bool(entry.bad & entry.mask)
                        slice_.drain_errors += parity
                        data = bytes(entry.data[offset] if entry.mask >> offset & 1 else 0 for offset in range(SECTOR_BYTES))
                        writes.append(DrainWrite(entry.sector, entry.mask, data, group.attr, parity or group.overflow, group.age))
                self.outstanding.extend(writes)
                return writes
            if not group.committed or not group.closed:
                return []
        return []

    def ack(self):
        """One acknowledge: frees the entry of the oldest outstanding write."""
        if not self.outstanding:
            self.stray_acks += 1
            return None
        write = self.outstanding.pop(0)
        slice_ = self.slices[slice_of(write.sector)]
        slice_.entries = [entry for entry in slice_.entries if not (entry.age == write.age and entry.sector == write.sector)]
        group = next(group for group in self.groups if group.age == write.age)
        group.writes_left -= 1
        if group.writes_left == 0:
            self.groups.remove(group)
            self.done.append(group.age)
        return write

    # loads

    def load(self, sector, age, memory_data):
        return self.slices[slice_of(sector)].merge(sector, age, memory_data)

    def reset(self):
        injects = [slice_.inject for slice_ in self.slices]
        self.__init__()
        for slice_, inject in zip(self.slices, injects):
            slice_.inject = inject
