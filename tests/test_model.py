import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import srpe_model as m  # noqa: E402


# REGION USED BY MOST CASES
# Key index 43 sits in slice 3 as local key 5. The region starts 0x800 into a
# page and covers four pages (0x3000 bytes).
INDEX = 43
KEY_BYTE = 0xA7
RKEY = (INDEX << 8) | KEY_BYTE
BASE = 0x7F00_0000_0800
LENGTH = 0x3000
ROOT = 0x100
DIRECTORY_FRAME = 0x200
LEAF_FRAMES = {0: 0xABCDE, 1: 0xABCDF, 2: 0x12345, 3: 0x00042}


def region(read=True, write=True, valid=True):
    return m.Descriptor(valid=valid, key_byte=KEY_BYTE, remote_read=read, remote_write=write,
                        base=BASE, length=LENGTH, root=ROOT)


def tables(leaves=LEAF_FRAMES, root=ROOT, directory=DIRECTORY_FRAME):
    memory = m.Memory()
    memory.set_entry(root << 12, True, directory)
    for page, frame in leaves.items():
        memory.set_entry((directory << 12) + 8 * page, True, frame)
    return memory


def engine(descriptor=None, memory=None):
    result = m.TranslationEngine(memory if memory is not None else tables())
    result.global_enable = True
    result.write_descriptor(INDEX, (descriptor or region()).pack())
    return result


def request(va, length=0x40, write=False, rkey=RKEY, tag=0x1234):
    return m.Request(tag=tag, rkey=rkey, va=va, length=length, write=write)


# FORMATS
def test_request_fields():
    word = request(BASE, 4096, write=True).pack()
    assert word & 0xFFFF == 0x1234
    assert (word >> 16) & 0xFFFF_FFFF == RKEY
    assert (word >> 48) & (2**64 - 1) == BASE
    assert (word >> 112) & 0x1FFF == 4096
    assert (word >> 125) & 1 == 1
    assert m.Request.unpack(word) == request(BASE, 4096, write=True)


def test_result_fields():
    word = m.Result(tag=0xBEEF, status=m.WALK_ERROR, pa=0xABC_DEF0_1234, granted=0x800).pack()
    assert word & 0xFFFF == 0xBEEF
    assert (word >> 16) & 0xF == 4
    assert (word >> 20) & (2**44 - 1) == 0xABC_DEF0_1234
    assert (word >> 64) & 0x1FFF == 0x800
    assert word >> 77 == 0


def test_descriptor_and_way_fields():
    word = region().pack()
    assert word & 1 == 1
    assert (word >> 4) & 0xFF == KEY_BYTE
    assert (word >> 14) & (2**48 - 1) == BASE
    assert (word >> 62) & 0xFFFF_FFFF == LENGTH
    assert (word >> 94) & 0xFFFF_FFFF == ROOT
    assert m.Descriptor.unpack(word) == region()

    entry = m.WayEntry(True, 6, 0x5A, 0xFFFFF, 0xDEADBEEF)
    assert entry.pack() == 1 | (6 << 1) | (0x5A << 4) | (0xFFFFF << 12) | (0xDEADBEEF << 32)
    assert m.WayEntry.unpack(entry.pack()) == entry


def test_key_decode():
    assert m.slice_of(RKEY) == 3
    assert m.local_key(RKEY) == 5
    assert m.set_index(0x0003_4000, 5) == 0x34 ^ 5


# TRANSLATION
def test_hit_path_worked_example():
    # VA 0x7F00_0000_0900 is page index 0. The directory entry is read at
    # 0x10_0000 and names frame 0x200, the leaf entry at 0x20_0000 names 0xABCDE.
    result = engine().translate(request(BASE + 0x100))
    assert result == m.Result(0x1234, m.OK, 0xABCDE900, 0x40)
    status, frame, reads = m.walk(region(), 0, tables())
    assert (status, frame, reads) == (m.OK, 0xABCDE, [0x10_0000, 0x20_0000])


def test_walk_entry_select_within_read():
    # Page index 3 sits at leaf byte offset 0x18, in the first 32-byte read.
    status, frame, reads = m.walk(region(), 3, tables())
    assert (status, frame) == (m.OK, 0x42)
    assert reads == [0x10_0000, 0x20_0000]
    status, frame, reads = m.walk(region(), 4, tables({4: 0x77}))
    assert reads[1] == 0x20_0020


def test_grant_stops_at_page_end():
    va = BASE + 0x1000 - 0x800 + 0xFF0    # 0x10 bytes before the end of page 1
    result = engine().translate(request(va, length=0x40))
    assert result == m.Result(0x1234, m.OK, (0xABCDF << 12) | 0xFF0, 0x10)


def test_bounds_at_region_end():
    end = BASE + LENGTH
    assert engine().translate(request(end - 0x10, length=0x10)).status == m.OK
    assert engine().translate(request(end - 0x10, length=0x11)).status == m.BOUNDS
    assert engine().translate(request(end, length=1)).status == m.BOUNDS


def test_bounds_below_base_and_lengths():
    assert engine().translate(request(BASE - 1, length=1)).status == m.BOUNDS
    assert engine().translate(request(BASE, length=0)).status == m.BOUNDS
    assert engine().translate(request(BASE, length=4097)).status == m.BOUNDS
    assert engine().translate(request(BASE, length=4096)).granted == 0x800


def test_va_above_48_bits():
    result = engine().translate(request(BASE | (1 << 48)))
    assert result == m.Result(0x1234, m.BOUNDS)


def test_page_index_overflow():
    # Base 0x800 and length 0xFFFF_FFFF pass the byte check at VA 0x1_0000_0000,
    # but the page index is 2^20, which would alias page 0.
    wide = m.Descriptor(valid=True, key_byte=KEY_BYTE, remote_read=True, remote_write=True,
                        base=0x800, length=0xFFFF_FFFF, root=ROOT)
    memory = tables({0: 0x111})
    assert m.check(request(0x1_0000_0000, length=16), wide)[0] == m.BOUNDS
    result = engine(wide, memory).translate(request(0x1_0000_0000, length=16))
    assert result == m.Result(0x1234, m.BOUNDS)

    last = (0xFFFFF >> 9, 0xFFFFF & 511)
    memory.set_entry((ROOT << 12) + 8 * last[0], True, 0x300)
    memory.set_entry((0x300 << 12) + 8 * last[1], True, 0x999)
    result = engine(wide, memory).translate(request(0xFFFF_F000, length=16))
    assert result == m.Result(0x1234, m.OK, 0x999000, 16)


def test_key_byte_mismatch():
    result = engine().translate(request(BASE, rkey=RKEY ^ 0x01))
    assert result == m.Result(0x1234, m.KEY)


def test_index_2048_and_above():
    assert m.check(request(BASE, rkey=(2048 << 8) | KEY_BYTE), region())[0] == m.KEY
    aliased = ((1 << 19 | INDEX) << 8) | KEY_BYTE      # low index bits name key 43
    assert m.check(request(BASE, rkey=aliased), region())[0] == m.KEY
    assert engine().translate(request(BASE, rkey=aliased)).status == m.KEY
    assert engine().translate(request(BASE, rkey=((2047 << 8) | KEY_BYTE))).status == m.KEY


def test_access():
    read_only = engine(region(read=True, write=False))
    assert read_only.translate(request(BASE, write=True)).status == m.ACCESS
    assert read_only.translate(request(BASE, write=False)).status == m.OK
    write_only = engine(region(read=False, write=True))
    assert write_only.translate(request(BASE, write=False)).status == m.ACCESS
    assert write_only.translate(request(BASE, write=True)).status == m.OK


def test_check_order():
    outside = BASE + LENGTH + 0x1000
    plain = engine(region(write=False))
    assert plain.translate(request(outside, write=True)).status == m.ACCESS
    assert plain.translate(request(BASE | (1 << 48), write=True)).status == m.ACCESS
    assert plain.translate(request(BASE, length=0, write=True)).status == m.ACCESS
    assert plain.translate(request(outside, write=True, rkey=RKEY ^ 1)).status == m.KEY
    plain.global_enable = False
    assert plain.translate(request(outside, write=True, rkey=RKEY ^ 1)).status == m.DISABLED
    plain.global_enable = True
    plain.slice_enable[3] = False
    assert plain.translate(request(BASE)).status == m.DISABLED
    assert plain.translate(request(BASE, rkey=RKEY + (1 << 8))).status == m.KEY


def test_walk_errors():
    no_leaf = tables({0: 0xABCDE})
    assert engine(memory=no_leaf).translate(request(BASE + 0x1000)).status == m.WALK_ERROR

    no_directory = m.Memory()
    assert engine(memory=no_directory).translate(request(BASE)).status == m.WALK_ERROR

    leaf_absent = tables()
    leaf_absent.set_entry(DIRECTORY_FRAME << 12, False, 0xABCDE)
    assert engine(memory=leaf_absent).translate(request(BASE)).status == m.WALK_ERROR

    failed_read = tables()
    failed_read.errors.add(ROOT << 12)
    result = engine(memory=failed_read).translate(request(BASE))
    assert result == m.Result(0x1234, m.WALK_ERROR)


def test_non_ok_results_carry_no_address():
    for result in (engine().translate(request(BASE, rkey=RKEY ^ 1)),
                   engine().translate(request(BASE + LENGTH)),
                   engine(memory=m.Memory()).translate(request(BASE))):
        assert result.status != m.OK
        assert result.pa == 0 and result.granted == 0


# DESCRIPTORS AND GENERATIONS
def test_reset_discards_descriptors():
    plain = engine()
    plain.core_reset()
    assert plain.descriptors[INDEX] == m.Descriptor()
    assert plain.translate(request(BASE)).status == m.KEY


def test_generation_belongs_to_hardware():
    plain = m.TranslationEngine(tables())
    staged = region()
    staged.generation = 5
    plain.write_descriptor(INDEX, staged.pack())
    assert plain.descriptors[INDEX].generation == 0
    plain.write_descriptor(INDEX, staged.pack())
    assert plain.descriptors[INDEX].generation == 1
    plain.invalidate(INDEX)
    assert not plain.descriptors[INDEX].valid
    assert plain.descriptors[INDEX].generation == 2
    plain.write_descriptor(INDEX, staged.pack())
    assert plain.descriptors[INDEX].generation == 2
    for _ in range(8):
        plain.invalidate(INDEX)
    assert plain.descriptors[INDEX].generation == 2


def test_invalidated_key_gives_key():
    plain = engine()
    plain.invalidate(INDEX)
    assert plain.translate(request(BASE)).status == m.KEY


# CACHE
def test_cache_hits_after_first_walk():
    cached = m.CachedEngine(tables())
    cached.global_enable = True
    cached.write_descriptor(INDEX, region().pack())
    first = cached.translate(request(BASE + 0x100))
    second = cached.translate(request(BASE + 0x200))
    assert cached.hits == 1
    assert second == m.Result(0x1234, m.OK, 0xABCDEA00, 0x40)
    assert first.status == m.OK


def test_reregistration_with_new_tables():
    cached = m.CachedEngine(tables())
    cached.global_enable = True
    cached.write_descriptor(INDEX, region().pack())
    assert cached.translate(request(BASE)).pa == 0xABCDE800

    cached.memory.set_entry((0x400 << 12), True, 0x500)
    cached.memory.set_entry((0x500 << 12), True, 0x77777)
    moved = region()
    moved.root = 0x400
    cached.write_descriptor(INDEX, moved.pack())
    assert cached.translate(request(BASE)).pa == 0x77777800


def wrap_sequence(cached):
    cached.global_enable = True
    cached.write_descriptor(INDEX, region().pack())
    cached.translate(request(BASE))
    cached.memory.set_entry((0x400 << 12), True, 0x500)
    cached.memory.set_entry((0x500 << 12), True, 0x77777)
    moved = region()
    moved.root = 0x400
    for _ in range(m.GENERATIONS):
        cached.write_descriptor(INDEX, moved.pack())
    return cached.translate(request(BASE))


def test_generation_wrap_needs_the_sweep():
    reference = m.TranslationEngine(tables())
    expected = wrap_sequence(reference)
    assert expected.pa == 0x77777800
    assert wrap_sequence(m.CachedEngine(tables())) == expected
    assert wrap_sequence(m.CachedEngine(tables(), sweep=False)) != expected


def test_cache_is_invisible():
    generator = random.Random(7)
    memory = tables()
    for root in (0x400, 0x401):
        memory.set_entry(root << 12, True, root + 0x100)
        for page in range(4):
            memory.set_entry(((root + 0x100) << 12) + 8 * page, generator.random() < 0.9,
                             generator.randrange(1 << 32))
    reference = m.TranslationEngine(memory)
    cached = m.CachedEngine(memory)
    for target in (reference, cached):
        target.global_enable = True

    keys = [INDEX, INDEX + 8, INDEX + 16, 2047]
    for step in range(20000):
        choice = generator.random()
        index = generator.choice(keys)
        if choice < 0.03:
            word = region().pack()
            descriptor = m.Descriptor.unpack(word)
            descriptor.root = generator.choice((ROOT, 0x400, 0x401))
            descriptor.remote_write = generator.random() < 0.7
            for target in (reference, cached):
                target.write_descriptor(index, descriptor.pack())
        elif choice < 0.05:
            for target in (reference, cached):
                target.invalidate(index)
        else:
            va = BASE + generator.randrange(-0x100, LENGTH + 0x100)
            probe = request(va, length=generator.randrange(1, 4097), write=generator.random() < 0.3,
                            rkey=(index << 8) | KEY_BYTE, tag=step & 0xFFFF)
            assert cached.translate(probe) == reference.translate(probe)
    assert cached.hits > 1000


# SRP COMMANDS
def host_request(count, data_out=True):
    descriptors = [m.DataDescriptor(va=0x1000_0000_0000 + 0x1000 * i, rkey=0x0100_0000 + i,
                                    length=0x200 + i) for i in range(count)]
    return m.HostRequest(request_id=0x5A5A, data_out=data_out, lun=0x0001_0203_0405_0607,
                         cdb=bytes(range(0x20, 0x30)), descriptors=descriptors)


def test_srp_cmd_without_descriptors():
    iu = m.srp_cmd(host_request(0), tag=9)
    assert len(iu) == 48
    assert iu[0] == 0x02 and iu[5:8] == bytes(3)
    assert iu[8:16] == (9).to_bytes(8, "big")
    assert iu[20:28] == bytes(range(8))
    assert iu[32:48] == bytes(range(0x20, 0x30))
    beats = m.iu_beats(iu)
    assert [last for _, last in beats] == [False, True]
    assert beats[1][0] >> 128 == 0


def test_srp_cmd_with_sixteen_descriptors():
    iu = m.srp_cmd(host_request(16), tag=31)
    assert len(iu) == 68 + 16 * 16
    assert iu[5] == 0x20 and iu[6] == 16 and iu[7] == 0
    assert iu[48:60] == bytes(12)
    assert int.from_bytes(iu[60:64], "big") == 256
    assert int.from_bytes(iu[64:68], "big") == sum(0x200 + i for i in range(16))
    last = iu[68 + 15 * 16:]
    assert last == ((0x1000_0000_0000 + 0xF000).to_bytes(8, "big") + (0x0100_000F).to_bytes(4, "big")
                    + (0x20F).to_bytes(4, "big"))
    beats = m.iu_beats(iu)
    assert len(beats) == 11
    assert beats[-1][0] >> 32 == 0


def test_srp_cmd_data_in():
    iu = m.srp_cmd(host_request(3, data_out=False), tag=0)
    assert iu[5] == 0x02 and iu[6] == 0 and iu[7] == 3
    assert len(iu) == 68 + 48


def test_host_request_beats():
    original = host_request(3)
    beats = original.beats()
    assert len(beats) == 3
    assert [last for _, last in beats] == [False, False, True]
    header = beats[0][0]
    assert header & 0xFFFF == 0x5A5A
    assert (header >> 16) & 0x1F == 3
    assert (header >> 24) & 1 == 1
    assert (header >> 64) & (2**64 - 1) == 0x0001_0203_0405_0607
    assert (header >> 128) & 0xFF == 0x20
    assert beats[2][0] >> 128 == 0
    assert m.HostRequest.from_beats(beats) == original
    assert len(host_request(0).beats()) == 1 and host_request(0).beats()[0][1]


# SRP RESPONSES AND CREDITS
def srp_rsp(tag, delta, status=0x02, flags=0x03, out_residual=0x10, in_residual=0x20, opcode=0xC1):
    data = (bytes([opcode, 0, 0, 0]) + delta.to_bytes(4, "big", signed=True) + tag.to_bytes(8, "big")
            + bytes([0, 0, flags, status]) + out_residual.to_bytes(4, "big")
            + in_residual.to_bytes(4, "big") + bytes(4))
    return int.from_bytes(data, "little")


def test_response_to_completion():
    initiator = m.SrpInitiator()
    initiator.load_limit(4)
    tag, _ = initiator.issue(host_request(1))
    completion = initiator.receive(srp_rsp(tag, 1))
    assert completion == m.HostCompletion(0x5A5A, 0x02, 0x03, 0x10, 0x20)
    word = completion.pack()
    assert word & 0xFFFF == 0x5A5A
    assert (word >> 16) & 0xFF == 0x02 and (word >> 24) & 0xFF == 0x03
    assert (word >> 32) & 0xFFFF_FFFF == 0x10 and (word >> 64) & 0xFFFF_FFFF == 0x20
    assert word >> 96 == 0
    assert initiator.credit == 4
    assert initiator.table[tag] is None


def test_negative_delta():
    initiator = m.SrpInitiator()
    initiator.load_limit(5)
    tag, _ = initiator.issue(host_request(1))
    initiator.receive(srp_rsp(tag, -3))
    assert initiator.credit == 1
    tag, _ = initiator.issue(host_request(1))
    initiator.receive(srp_rsp(tag, -100))
    assert initiator.credit == 0
    assert not initiator.can_issue()
    assert initiator.issue(host_request(1)) is None


def test_credit_saturates_high():
    initiator = m.SrpInitiator()
    initiator.load_limit(0xFFFF)
    tag, _ = initiator.issue(host_request(0))
    initiator.receive(srp_rsp(tag, 0x7FFF_FFFF))
    assert initiator.credit == 0xFFFF


def test_credit_zero_then_loaded():
    initiator = m.SrpInitiator()
    assert initiator.issue(host_request(2)) is None
    initiator.load_limit(1)
    tag, iu = initiator.issue(host_request(2))
    assert tag == 0 and iu[8:16] == bytes(8)
    assert initiator.issue(host_request(2)) is None


def test_table_full():
    initiator = m.SrpInitiator()
    initiator.load_limit(100)
    tags = [initiator.issue(host_request(0))[0] for _ in range(m.SRP_TAGS)]
    assert tags == list(range(32))
    assert initiator.issue(host_request(0)) is None
    initiator.receive(srp_rsp(17, 0))
    assert initiator.issue(host_request(0))[0] == 17


@pytest.mark.parametrize("beat", [srp_rsp(3, 5), srp_rsp(40, 5), srp_rsp(0, 5, opcode=0xC2)])
def test_stale_responses(beat):
    initiator = m.SrpInitiator()
    initiator.load_limit(2)
    initiator.issue(host_request(0))
    if beat == srp_rsp(0, 5, opcode=0xC2):
        assert initiator.table[0] is not None
    assert initiator.receive(beat) is None
    assert initiator.stale == 1
    assert initiator.credit == 1
