from dataclasses import dataclass, field as dataclass_field
from typing import Dict, List, Optional, Sequence, Set, Tuple

# STATUS CODES
OK = 0
KEY = 1
ACCESS = 2
BOUNDS = 3
WALK_ERROR = 4
DISABLED = 5

STATUS_NAMES = {OK: "OK", KEY: "KEY", ACCESS: "ACCESS", BOUNDS: "BOUNDS",
                WALK_ERROR: "WALK_ERROR", DISABLED: "DISABLED"}

# SIZES
SLICES = 8
KEYS = 2048
KEYS_PER_SLICE = 256
SETS = 256
WAYS = 2
GENERATIONS = 8
PAGE_SIZE = 4096
PAGE_INDEX_LIMIT = 1 << 20
MAX_LENGTH = 4096
SRP_TAGS = 32
SRP_CREDIT_MAX = 0xFFFF
BEAT_BYTES = 32


def bits(value: int, lsb: int, width: int) -> int:
    return (value >> lsb) & ((1 << width) - 1)


def place(value: int, lsb: int, width: int) -> int:
    if not 0 <= value < (1 << width):
        raise ValueError(f"{value:#x} does not fit {width} bits")
    return value << lsb


# FORMATS
@dataclass
class Request:
    tag: int
    rkey: int
    va: int
    length: int
    write: bool = False

    def pack(self) -> int:
        return (place(self.tag, 0, 16) | place(self.rkey, 16, 32) | place(self.va, 48, 64)
                | place(self.length, 112, 13) | place(int(self.write), 125, 1))

    @classmethod
    def unpack(cls, word: int) -> "Request":
        return cls(bits(word, 0, 16), bits(word, 16, 32), bits(word, 48, 64),
                   bits(word, 112, 13), bool(bits(word, 125, 1)))


@dataclass
class Result:
    tag: int
    status: int
    pa: int = 0
    granted: int = 0

    def pack(self) -> int:
        return (place(self.tag, 0, 16) | place(self.status, 16, 4) | place(self.pa, 20, 44)
                | place(self.granted, 64, 13))

    @classmethod
    def unpack(cls, word: int) -> "Result":
        return cls(bits(word, 0, 16), bits(word, 16, 4), bits(word, 20, 44), bits(word, 64, 13))


@dataclass
class Descriptor:
    valid: bool = False
    generation: int = 0
    key_byte: int = 0
    remote_read: bool = False
    remote_write: bool = False
    base: int = 0
    length: int = 0
    root: int = 0           # 4 KiB frame of the directory

    def pack(self) -> int:
        return (place(int(self.valid), 0, 1) | place(self.generation, 1, 3)
                | place(self.key_byte, 4, 8) | place(int(self.remote_read), 12, 1)
                | place(int(self.remote_write), 13, 1) | place(self.base, 14, 48)
                | place(self.length, 62, 32) | place(self.root, 94, 32))

    @classmethod
    def unpack(cls, word: int) -> "Descriptor":
        return cls(bool(bits(word, 0, 1)), bits(word, 1, 3), bits(word, 4, 8),
                   bool(bits(word, 12, 1)), bool(bits(word, 13, 1)), bits(word, 14, 48),
                   bits(word, 62, 32), bits(word, 94, 32))


@dataclass
class WayEntry:
    valid: bool = False
    generation: int = 0
    local_key: int = 0
    page_index: int = 0
    frame: int = 0

    def pack(self) -> int:
        return (place(int(self.valid), 0, 1) | place(self.generation, 1, 3)
                | place(self.local_key, 4, 8) | place(self.page_index, 12, 20)
                | place(self.frame, 32, 32))

    @classmethod
    def unpack(cls, word: int) -> "WayEntry":
        return cls(bool(bits(word, 0, 1)), bits(word, 1, 3), bits(word, 4, 8),
                   bits(word, 12, 20), bits(word, 32, 32))


def table_entry(present: bool, frame: int) -> int:
    return place(int(present), 0, 1) | place(frame, 12, 32)


# KEY DECODE
def key_index(rkey: int) -> int:
    return rkey >> 8


def slice_of(rkey: int) -> int:
    return bits(rkey, 8, 3)


def local_key(rkey: int) -> int:
    return bits(rkey, 11, 8)


def set_index(va: int, local: int) -> int:
    return bits(va, 12, 8) ^ local


# PAGE TABLES
class Memory:
    """Page tables as the walk port sees them: 64-bit entries by byte address."""

    def __init__(self) -> None:
        self.entries: Dict[int, int] = {}
        self.errors: Set[int] = set()     # 32-byte reads answered with walk_rsp_error

    def set_entry(self, address: int, present: bool, frame: int) -> None:
        if address % 8:
            raise ValueError("table entries are 8-byte aligned")
        self.entries[address] = table_entry(present, frame)

    def read(self, address: int) -> Tuple[bool, List[int]]:
        if address % BEAT_BYTES:
            raise ValueError("walk reads are 32-byte aligned")
        if address in self.errors:
            return True, [0, 0, 0, 0]
        return False, [self.entries.get(address + 8 * i, 0) for i in range(4)]


def directory_address(root: int, page_index: int) -> int:
    return (root << 12) + 8 * (page_index >> 9)


def leaf_address(directory_frame: int, page_index: int) -> int:
    return (directory_frame << 12) + 8 * (page_index & 511)


def read_entry(memory: Memory, address: int) -> Tuple[bool, int]:
    error, entries = memory.read(address & ~(BEAT_BYTES - 1))
    return error, entries[bits(address, 3, 2)]


# TRANSLATION
def check(request: Request, descriptor: Descriptor, enabled: bool = True) -> Tuple[int, int, int]:
    """Status of the checks ahead of the walk, with the granted length and page index."""
    if not enabled:
        return DISABLED, 0, 0
    if key_index(request.rkey) >= KEYS:
        return KEY, 0, 0
    if not descriptor.valid or descriptor.key_byte != bits(request.rkey, 0, 8):
        return KEY, 0, 0
    if request.write and not descriptor.remote_write:
        return ACCESS, 0, 0
    if not request.write and not descriptor.remote_read:
        return ACCESS, 0, 0

    if request.va >> 48:
        return BOUNDS, 0, 0
    if request.length == 0 or request.length > MAX_LENGTH:
        return BOUNDS, 0, 0
    granted = min(request.length, PAGE_SIZE - bits(request.va, 0, 12))
    if request.va < descriptor.base:
        return BOUNDS, 0, 0
    if request.va + granted > descriptor.base + descriptor.length:
        return BOUNDS, 0, 0
    page_index = (request.va >> 12) - (descriptor.base >> 12)
    if page_index >= PAGE_INDEX_LIMIT:
        return BOUNDS, 0, 0
    return OK, granted, page_index


def walk(descriptor: Descriptor, page_index: int, memory: Memory) -> Tuple[int, int, List[int]]:
    """Two-level walk: status, leaf frame and the 32-byte read addresses issued."""
    reads = []
    address = directory_address(descriptor.root, page_index)
    reads.append(address & ~(BEAT_BYTES - 1))
    error, entry = read_entry(memory, address)
    if error or not bits(entry, 0, 1):
        return WALK_ERROR, 0, reads

    address = leaf_address(bits(entry, 12, 32), page_index)
    reads.append(address & ~(BEAT_BYTES - 1))
    error, entry = read_entry(memory, address)
    if error or not bits(entry, 0, 1):
        return WALK_ERROR, 0, reads
    return OK, bits(entry, 12, 32), reads


def translate(request: Request, descriptor: Descriptor, memory: Memory,
              enabled: bool = True) -> Result:
    status, granted, page_index = check(request, descriptor, enabled)
    if status != OK:
        return Result(request.tag, status)
    status, frame, _ = walk(descriptor, page_index, memory)
    if status != OK:
        return Result(request.tag, status)
    return Result(request.tag, OK, (frame << 12) | bits(request.va, 0, 12), granted)


# ENGINE STATE
class TranslationEngine:
    """Descriptors, enables and page tables behind the four transport ports."""

    def __init__(self, memory: Optional[Memory] = None) -> None:
        self.memory = memory if memory is not None else Memory()
        self.core_reset()
        self.global_enable = False
        self.slice_enable = [True] * SLICES

    def core_reset(self) -> None:
        self.descriptors = [Descriptor() for _ in range(KEYS)]

    def descriptor_for(self, rkey: int) -> Descriptor:
        index = key_index(rkey)
        return self.descriptors[index] if index < KEYS else Descriptor()

    def write_descriptor(self, index: int, word: int) -> None:
        staged = Descriptor.unpack(word)
        stored = self.descriptors[index]
        generation = stored.generation
        if stored.valid:
            generation = (generation + 1) % GENERATIONS
        staged.generation = generation
        self.descriptors[index] = staged

    def invalidate(self, index: int) -> None:
        stored = self.descriptors[index]
        stored.valid = False
        stored.generation = (stored.generation + 1) % GENERATIONS

    def enabled(self, rkey: int) -> bool:
        return self.global_enable and self.slice_enable[slice_of(rkey)]

    def translate(self, request: Request) -> Result:
        return translate(request, self.descriptor_for(request.rkey), self.memory,
                         self.enabled(request.rkey))


class CachedEngine(TranslationEngine):
    """The same engine with the slices' two-way caches, which must not change any result.

    A sweep visits sweep_rate sets per translation, so entries of an old
    generation stay in the ways for a while, as in the slices.
    """

    def __init__(self, memory: Optional[Memory] = None, sweep: bool = True,
                 sweep_rate: int = 1) -> None:
        self.sweep = sweep
        self.sweep_rate = sweep_rate
        super().__init__(memory)

    def core_reset(self) -> None:
        super().core_reset()
        self.ways = [[[WayEntry() for _ in range(WAYS)] for _ in range(SETS)]
                     for _ in range(SLICES)]
        self.lru = [[0] * SETS for _ in range(SLICES)]
        self.sweeps: Dict[int, int] = {}      # key index -> next set to visit
        self.hits = 0

    def _sweep_set(self, index: int, set_number: int) -> None:
        slice_number, local = index & 7, index >> 3
        for entry in self.ways[slice_number][set_number]:
            if entry.valid and entry.local_key == local:
                entry.valid = False

    def _advance_sweeps(self, sets: int) -> None:
        for index in list(self.sweeps):
            start = self.sweeps[index]
            for set_number in range(start, min(start + sets, SETS)):
                self._sweep_set(index, set_number)
            if start + sets >= SETS:
                del self.sweeps[index]
            else:
                self.sweeps[index] = start + sets

    def _start_sweep(self, index: int) -> None:
        if not self.sweep:
            return
        if index in self.sweeps:
            for set_number in range(self.sweeps[index], SETS):
                self._sweep_set(index, set_number)
        self.sweeps[index] = 0

    def write_descriptor(self, index: int, word: int) -> None:
        if self.descriptors[index].valid:
            self._start_sweep(index)
        super().write_descriptor(index, word)

    def invalidate(self, index: int) -> None:
        self._start_sweep(index)
        super().invalidate(index)

    def translate(self, request: Request) -> Result:
        self._advance_sweeps(self.sweep_rate)
        descriptor = self.descriptor_for(request.rkey)
        status, granted, page_index = check(request, descriptor, self.enabled(request.rkey))
        if status != OK:
            return Result(request.tag, status)

        slice_number, local = slice_of(request.rkey), local_key(request.rkey)
        index = set_index(request.va, local)
        entries = self.ways[slice_number][index]
        for way, entry in enumerate(entries):
            if (entry.valid and entry.generation == descriptor.generation
                    and entry.local_key == local and entry.page_index == page_index):
                self.hits += 1
                self.lru[slice_number][index] = 1 - way
                return Result(request.tag, OK, (entry.frame << 12) | bits(request.va, 0, 12), granted)

        status, frame, _ = walk(descriptor, page_index, self.memory)
        if status != OK:
            return Result(request.tag, status)
        way = self.lru[slice_number][index]
        entries[way] = WayEntry(True, descriptor.generation, local, page_index, frame)
        self.lru[slice_number][index] = 1 - way
        return Result(request.tag, OK, (frame << 12) | bits(request.va, 0, 12), granted)


# SRP COMMANDS
@dataclass
class DataDescriptor:
    va: int
    rkey: int
    length: int

    def pack(self) -> int:
        return place(self.va, 0, 64) | place(self.rkey, 64, 32) | place(self.length, 96, 32)

    @classmethod
    def unpack(cls, word: int) -> "DataDescriptor":
        return cls(bits(word, 0, 64), bits(word, 64, 32), bits(word, 96, 32))


@dataclass
class HostRequest:
    request_id: int
    data_out: bool
    lun: int = 0
    cdb: bytes = bytes(16)
    descriptors: List[DataDescriptor] = dataclass_field(default_factory=list)

    def beats(self) -> List[Tuple[int, bool]]:
        if len(self.descriptors) > 16 or len(self.cdb) != 16:
            raise ValueError("at most 16 descriptors and a 16-byte CDB")
        header = (place(self.request_id, 0, 16) | place(len(self.descriptors), 16, 5)
                  | place(int(self.data_out), 24, 1) | place(self.lun, 64, 64)
                  | (int.from_bytes(self.cdb, "little") << 128))
        words = [header]
        for first in range(0, len(self.descriptors), 2):
            pair = self.descriptors[first:first + 2]
            word = pair[0].pack()
            if len(pair) == 2:
                word |= pair[1].pack() << 128
            words.append(word)
        return [(word, position == len(words) - 1) for position, word in enumerate(words)]

    @classmethod
    def from_beats(cls, beats: Sequence[Tuple[int, bool]]) -> "HostRequest":
        header = beats[0][0]
        count = bits(header, 16, 5)
        descriptors = []
        for position in range(count):
            word = beats[1 + position // 2][0]
            descriptors.append(DataDescriptor.unpack(bits(word, 128 * (position % 2), 128)))
        if len(beats) != 1 + (count + 1) // 2 or not beats[-1][1]:
            raise ValueError("beat count does not match the descriptor count")
        return cls(bits(header, 0, 16), bool(bits(header, 24, 1)), bits(header, 64, 64),
                   bits(header, 128, 128).to_bytes(16, "little"), descriptors)


def srp_cmd(request: HostRequest, tag: int) -> bytes:
    count = len(request.descriptors)
    iu = bytearray(48)
    iu[0] = 0x02
    if count:
        iu[5] = 0x20 if request.data_out else 0x02
        iu[6 if request.data_out else 7] = count
    iu[8:16] = tag.to_bytes(8, "big")
    iu[20:28] = request.lun.to_bytes(8, "big")
    iu[32:48] = request.cdb
    if count == 0:
        return bytes(iu)

    iu += bytes(12) + (16 * count).to_bytes(4, "big")
    iu += (sum(d.length for d in request.descriptors) & 0xFFFFFFFF).to_bytes(4, "big")
    for descriptor in request.descriptors:
        iu += (descriptor.va.to_bytes(8, "big") + descriptor.rkey.to_bytes(4, "big")
               + descriptor.length.to_bytes(4, "big"))
    return bytes(iu)


def iu_beats(iu: bytes) -> List[Tuple[int, bool]]:
    count = (len(iu) + BEAT_BYTES - 1) // BEAT_BYTES
    padded = iu + bytes(count * BEAT_BYTES - len(iu))
    return [(int.from_bytes(padded[BEAT_BYTES * i:BEAT_BYTES * (i + 1)], "little"), i == count - 1)
            for i in range(count)]


# SRP RESPONSES
@dataclass
class HostCompletion:
    request_id: int
    status: int
    flags: int
    data_out_residual: int
    data_in_residual: int

    def pack(self) -> int:
        return (place(self.request_id, 0, 16) | place(self.status, 16, 8) | place(self.flags, 24, 8)
                | place(self.data_out_residual, 32, 32) | place(self.data_in_residual, 64, 32))


@dataclass
class SrpResponse:
    opcode: int
    delta: int
    tag: int
    flags: int
    status: int
    data_out_residual: int
    data_in_residual: int


def parse_srp_rsp(first_beat: int) -> SrpResponse:
    data = first_beat.to_bytes(BEAT_BYTES, "little")
    return SrpResponse(data[0], int.from_bytes(data[4:8], "big", signed=True),
                       int.from_bytes(data[8:16], "big"), data[18], data[19],
                       int.from_bytes(data[20:24], "big"), int.from_bytes(data[24:28], "big"))


class SrpInitiator:
    """Tag table and request-limit credit of the SRP side."""

    def __init__(self) -> None:
        self.credit = 0
        self.table: List[Optional[int]] = [None] * SRP_TAGS
        self.stale = 0

    def load_limit(self, limit: int) -> None:
        self.credit = limit & SRP_CREDIT_MAX

    def free_tag(self) -> Optional[int]:
        for tag, owner in enumerate(self.table):
            if owner is None:
                return tag
        return None

    def can_issue(self) -> bool:
        return self.credit > 0 and self.free_tag() is not None

    def issue(self, request: HostRequest) -> Optional[Tuple[int, bytes]]:
        if not self.can_issue():
            return None
        tag = self.free_tag()
        self.table[tag] = request.request_id
        self.credit -= 1
        return tag, srp_cmd(request, tag)

    def receive(self, first_beat: int) -> Optional[HostCompletion]:
        response = parse_srp_rsp(first_beat)
        if response.opcode != 0xC1 or response.tag >= SRP_TAGS or self.table[response.tag] is None:
            self.stale += 1
            return None
        self.credit = min(max(self.credit + response.delta, 0), SRP_CREDIT_MAX)
        request_id = self.table[response.tag]
        self.table[response.tag] = None
        return HostCompletion(request_id, response.status, response.flags,
                              response.data_out_residual, response.data_in_residual)
