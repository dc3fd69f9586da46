# Padauk-RXE reference model tests

import filecmp
import os
import pathlib
import random
import subprocess
import sys

import pytest

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import gen_cases  # noqa: E402
from rxe_model import (  # noqa: E402
    APPTAG,
    C2H_DATA,
    GUARD,
    INVALID_CTX,
    INVALID_PI,
    LOST,
    OFFSET,
    OK,
    OTHER,
    REFTAG,
    Context,
    Slice,
    Top,
    check_block,
    crc16_t10dif,
    split_pdus,
)


def make_case(name="unit"):
    return gen_cases.Case(name)


def run_slice(case, slice_number=0):
    top = case.run()
    return top, top.slices[slice_number]


def statuses(unit):
    return [(event.tag, event.status, event.last, event.success) for event in unit.done]


def pi_block(ctx, data, meta, apptag, reftag):
    block = bytearray(data + meta)
    start = ctx.data_size + (ctx.meta_size - 8 if ctx.pi_last else 0)
    guard = crc16_t10dif(block[:start])
    block[start:start + 8] = guard.to_bytes(2, "big") + apptag.to_bytes(2, "big") + reftag.to_bytes(4, "big")
    return block


# Guard CRC
def test_crc_check_value():
    print("CRC-16 T10-DIF of '123456789'")
    assert crc16_t10dif(b"123456789") == 0xD0DB


def test_crc_runs_on():
    data = bytes(range(256)) * 3
    assert crc16_t10dif(data[300:], crc16_t10dif(data[:300])) == crc16_t10dif(data)


# Protection information
def test_pi_first_covers_data_only():
    ctx = Context(format=2, pi_last=0, pi_type=1, prchk=7, lbat=0x1234, lbatm=0xFFFF, ilbrt=0x1000)
    rng = random.Random(1)
    block = pi_block(ctx, rng.randbytes(4096), rng.randbytes(64), 0x1234, 0x1005)
    assert check_block(ctx, block, 5) == (OK, False)

    # Change metadata behind the PI
    block[4096 + 40] ^= 1
    assert check_block(ctx, block, 5) == (OK, False)

    block[7] ^= 1
    assert check_block(ctx, block, 5) == (GUARD, False)


def test_pi_last_covers_56_metadata_bytes():
    ctx = Context(format=2, pi_last=1, pi_type=1, prchk=7, lbat=0x1234, lbatm=0xFFFF, ilbrt=7)
    rng = random.Random(2)
    data, meta = rng.randbytes(4096), rng.randbytes(64)
    block = pi_block(ctx, data, meta, 0x1234, 7)
    assert check_block(ctx, block, 0) == (OK, False)
    guard = int.from_bytes(block[4152:4154], "big")
    assert guard == crc16_t10dif(data + meta[:56])
    assert guard != crc16_t10dif(data)

    # Change one metadata byte ahead of the PI
    block[4096 + 55] ^= 0x80
    assert check_block(ctx, block, 0) == (GUARD, False)


def test_pi_last_with_8_byte_metadata_is_pi_first():
    for pi_last in (0, 1):
        ctx = Context(format=0, pi_last=pi_last, pi_type=1, prchk=7, lbat=0, lbatm=0xFFFF, ilbrt=0)
        block = pi_block(ctx, bytes(range(256)) * 2, bytes(8), 0, 3)
        assert block[512:514] == crc16_t10dif(block[:512]).to_bytes(2, "big")
        assert check_block(ctx, block, 3) == (OK, False)


def test_apptag_mask_and_reftag():
    ctx = Context(format=0, pi_type=1, prchk=7, lbat=0xAB00, lbatm=0xFF00, ilbrt=0xFFFFFFFE)
    data = bytes(512)

    # Differ only under a zero mask bit
    assert check_block(ctx, pi_block(ctx, data, bytes(8), 0xAB77, 0xFFFFFFFE), 0) == (OK, False)
    assert check_block(ctx, pi_block(ctx, data, bytes(8), 0xAA00, 0xFFFFFFFE), 0) == (APPTAG, False)

    # Wrap the reference tag
    assert check_block(ctx, pi_block(ctx, data, bytes(8), 0xAB00, 0x00000000), 2) == (OK, False)
    assert check_block(ctx, pi_block(ctx, data, bytes(8), 0xAB00, 0x00000001), 2) == (REFTAG, False)


def test_error_priority():
    ctx = Context(format=0, pi_type=2, prchk=7, lbat=0x5555, lbatm=0xFFFF, ilbrt=100)
    block = pi_block(ctx, bytes(512), bytes(8), 0x5554, 99)
    assert check_block(ctx, block, 0) == (APPTAG, False)
    block[0] ^= 1
    assert check_block(ctx, block, 0) == (GUARD, False)

    # Disable checks one by one
    assert check_block(Context(**{**ctx.__dict__, "prchk": 3}), block, 0) == (APPTAG, False)
    assert check_block(Context(**{**ctx.__dict__, "prchk": 1}), block, 0) == (REFTAG, False)
    assert check_block(Context(**{**ctx.__dict__, "prchk": 0}), block, 0) == (OK, False)


def test_escapes():
    data = bytes(512)
    for pi_type in (1, 2):
        ctx = Context(format=0, pi_type=pi_type, prchk=7, lbat=0x1111, lbatm=0xFFFF, ilbrt=0)
        block = pi_block(ctx, data, bytes(8), 0xFFFF, 0x12345678)
        block[0] ^= 1
        assert check_block(ctx, block, 0) == (OK, True)

        # Escape with every check off
        assert check_block(Context(**{**ctx.__dict__, "prchk": 0}), block, 0) == (OK, True)

    ctx = Context(format=1, pi_type=3, prchk=6, lbat=0x2222, lbatm=0x0000)
    block = pi_block(ctx, bytes(4096), bytes(8), 0xFFFF, 0xFFFFFFFF)
    block[0] ^= 1
    assert check_block(ctx, block, 0) == (OK, True)

    # Check the Type 3 near miss
    block = pi_block(ctx, bytes(4096), bytes(8), 0xFFFF, 0xFFFFFFFE)
    assert check_block(ctx, block, 0) == (OK, False)
    block[0] ^= 1
    assert check_block(ctx, block, 0) == (GUARD, False)


def test_no_pi_checks_nothing():
    ctx = Context(format=0, pi_type=0, prchk=7)
    assert check_block(ctx, bytes(512) + b"\x12\x34\xff\xff\xff\xff\xff\xff", 0) == (OK, False)


def test_type3_with_reftag_check_is_invalid_pi():
    case = make_case()
    command = case.command(9, 2, format=0, pi_type=3, prchk=7, strip=1)
    case.send_all(0, 1, command.pdus([520, 520]))
    top, unit = run_slice(case)
    assert statuses(unit) == [(9, INVALID_PI, 0, 0), (9, INVALID_PI, 1, 1)]
    assert unit.host_writes == []
    assert [c.status for c in top.completions[0]] == [INVALID_PI]
    assert unit.error_count == 2 and unit.pdu_count == 2


# Strip arithmetic and carry
def test_strip_position_of_a_continuing_pdu():
    case = make_case()
    command = case.command(3, 3, format=0, pi_type=1, prchk=7, strip=1, page_offset=0)
    case.send_all(0, 4, [command.pdu(0, 700), command.pdu(700, 1560, last=True)])
    top, unit = run_slice(case)
    assert statuses(unit) == [(3, OK, 0, 0), (3, OK, 1, 1)]

    # Hold back the 12 bytes of the partial word at 688
    first_pdu = [w for w in unit.host_writes if w.src < (24 + 700 + 15) // 16]
    assert sum(bin(w.strb).count("1") for w in first_pdu) == 512 + 176
    assert first_pdu[-1].end == 1

    # Resume at host byte 512 + 176, the start of the carried word
    resumed = unit.host_writes[len(first_pdu)]
    assert resumed.word == (512 + 176) // 16 and resumed.strb == 0xFFFF
    assert sum(bin(w.strb).count("1") for w in unit.host_writes) == 3 * 512


def test_no_strip_keeps_metadata():
    case = make_case()
    command = case.command(3, 2, format=0, pi_type=1, prchk=7, strip=0, page_offset=8)
    case.send_all(0, 4, command.pdus([1040]))
    top, unit = run_slice(case)
    image = b"".join(data for _, _, data in top.host_image())
    assert image[8:8 + 1040] == bytes(command.stream)


def test_block_end_word_of_eight_bytes():
    case = make_case()
    command = case.command(3, 1, format=1, pi_type=1, prchk=7, strip=0, page_offset=0)
    case.send_all(0, 4, [command.pdu(0, 4100), command.pdu(4100, 4104, last=True)])
    top, unit = run_slice(case)

    # Hold the four bytes of the 8-byte word until it completes
    assert sum(bin(w.strb).count("1") for w in unit.host_writes[:-1]) == 4096
    assert unit.host_writes[-1].strb == 0x00FF and unit.host_writes[-1].end == 1
    assert statuses(unit) == [(3, OK, 0, 0), (3, OK, 1, 1)]


# Pages
def test_page_edge_and_page_ptr_wrap():
    case = make_case()
    command = case.command(5, 2, format=1, pi_type=1, prchk=7, strip=1, page_ptr=2047, page_offset=0xFF8)
    case.send_all(0, 4, command.pdus([2 * 4104]))
    top, unit = run_slice(case)
    writes = unit.host_writes
    assert writes[0].page == 2047 and writes[0].word == 255 and writes[0].strb == 0xFF00 and writes[0].end
    assert writes[1].page == 0 and writes[1].word == 0
    assert [w.page for w in writes if w.end] == [2047, 0, 1]
    assert writes[-1].page == 1 and writes[-1].word == 255 and writes[-1].strb == 0x00FF and writes[-1].end
    assert all(w.end for w in writes if w.word == 255)


# Command rules
def test_wrong_datao_ends_with_offset_and_drops_the_block():
    case = make_case()
    command = case.command(7, 2, format=0, pi_type=1, prchk=7, strip=1)
    case.send_all(0, 2, [command.pdu(0, 300), command.pdu(316, 700), command.pdu(700, 1040, last=True)])
    top, unit = run_slice(case)
    assert statuses(unit) == [(7, OK, 0, 0), (7, OFFSET, 0, 0), (7, OFFSET, 1, 1)]
    assert [c.status for c in top.completions[0]] == [OFFSET]
    assert all(w.src < 20 for w in unit.host_writes)


def test_other_command_takes_over_a_partial_block():
    case = make_case()
    first = case.command(7, 2, format=0, pi_type=1, prchk=7, strip=1)
    second = case.command(8, 1, format=0, pi_type=1, prchk=7, strip=1)
    case.send_all(0, 2, [first.pdu(0, 600)])
    case.send_all(0, 2, second.pdus([520]))
    case.send_all(0, 2, [first.pdu(600, 1040, last=True)])
    top, unit = run_slice(case)
    assert statuses(unit) == [(7, OK, 0, 0), (7, LOST, 0, 0), (8, OK, 1, 1), (7, OFFSET, 1, 1)]
    assert [(c.tag, c.status) for c in top.completions[0]] == [(8, OK), (7, OFFSET)]
    assert unit.error_count == 2 and unit.pdu_count == 4


def test_given_up_block_is_not_charged_to_the_next_command_of_its_tag():
    for same in (False, True):
        case = make_case()
        given_up = case.command(7, 2, format=0, pi_type=0, prchk=0, strip=0)
        other = case.command(8, 1, format=0, pi_type=0, prchk=0, strip=0)
        again = gen_cases.Command(case, 7, given_up.ctx, 2)
        first, second = again.pdus([520, 520])
        case.send_all(0, 1, [given_up.pdu(0, 300)])
        if same:
            case.send_all(0, 1, [first, second])
        else:
            case.send_all(0, 2, [first])
            case.send_all(0, 1, other.pdus([520]))
            case.send_all(0, 2, [second])
        top, unit = run_slice(case)
        print(f"{'same' if same else 'another'} connection: {statuses(unit)}")
        lost = [event for event in unit.done if event.status == LOST]
        assert [(event.tag, event.last) for event in lost] == [(7, 0)]
        assert [(c.tag, c.status) for c in top.completions[0] if c.tag == 7] == [(7, OK)]
        assert unit.error_count == 1 and unit.pdu_count == (4 if same else 5)

        # Write all of the new command's bytes
        assert sum(bin(w.strb).count("1") for w in unit.host_writes) == 288 + 1040 + (0 if same else 520)


def test_given_up_event_does_not_mark_the_next_command_of_its_tag():
    case = gen_cases.CASES["given_up_late"]()
    top = case.run()
    for unit in top.slices:
        print(f"slice {unit.number}: events {statuses(unit)}, context written again after {unit.rewrite_at}")
    assert [statuses(unit)[0][1] for unit in top.slices[:3]] == [GUARD, OK, GUARD]
    assert [(c.tag, c.status) for cpls in top.completions for c in cpls] == [(0x1C0, OK), (0x1C1, OK), (0x1C2, OK)]

    # Without the context write the given-up guard error is the next command's first error
    case.stops = None
    top = case.run()
    assert [(c.tag, c.status) for c in top.completions[0]] == [(0x1C0, GUARD)]


def test_last_pdu_leaving_a_partial_block_writes_nothing():
    case = make_case()
    command = case.command(7, 2, format=0, pi_type=1, prchk=7, strip=1)
    case.send_all(0, 2, [command.pdu(0, 520), command.pdu(520, 1000, last=True)])
    top, unit = run_slice(case)
    assert statuses(unit) == [(7, OK, 0, 0), (7, OFFSET, 1, 1)]
    assert sum(bin(w.strb).count("1") for w in unit.host_writes) == 512


def test_commands_interleave_at_block_boundaries():
    case = make_case()
    first = case.command(10, 4, format=0, pi_type=1, prchk=7, strip=0)
    second = case.command(11, 2, format=0, pi_type=2, prchk=7, strip=1)
    case.send_all(1, 3, [first.pdu(0, 1040), second.pdu(0, 1040, last=True), first.pdu(1040, 2080, last=True)])
    top, unit = run_slice(case, 1)
    assert statuses(unit) == [(10, OK, 0, 0), (11, OK, 1, 1), (10, OK, 1, 1)]


def test_connections_hold_their_own_blocks():
    case = make_case()
    first = case.command(12, 2, format=1, pi_type=1, prchk=7, strip=1)
    second = case.command(13, 1, format=0, pi_type=1, prchk=7, strip=1)
    case.send_all(0, 1, [first.pdu(0, 5000)])
    case.send_all(0, 2, [second.pdu(0, 300)])
    case.send(0, 3, gen_cases.capsule_resp(case.rng))
    case.send_all(0, 2, [second.pdu(300, 520, last=True)])
    case.send_all(0, 1, [first.pdu(5000, 8208, last=True)])
    top, unit = run_slice(case)
    assert statuses(unit) == [(12, OK, 0, 0), (13, OK, 0, 0), (0, OTHER, 0, 0), (13, OK, 1, 1), (12, OK, 1, 1)]
    assert unit.other_count == 1 and unit.pdu_count == 4 and unit.error_count == 0


def test_block_across_pdus_reports_in_the_completing_pdu():
    case = make_case()
    command = case.command(14, 3, format=0, pi_type=1, prchk=7, strip=1)
    command.break_reftag(0)
    command.break_guard(1)
    case.send_all(0, 1, [command.pdu(0, 800), command.pdu(800, 1560, last=True)])
    top, unit = run_slice(case)
    assert statuses(unit) == [(14, REFTAG, 0, 0), (14, GUARD, 1, 1)]
    assert [c.status for c in top.completions[0]] == [REFTAG]

    # Keep writing after a PI error
    assert sum(bin(w.strb).count("1") for w in unit.host_writes) == 3 * 512


def test_invalid_context_still_completes():
    case = make_case()
    case.command(20, 1, valid=0, format=0)
    case.command(21, 1, format=3)
    case.send_all(0, 1, [gen_cases.c2h_data(case.rng, 20, 0, bytes(520), last=True, success=True)])
    case.send_all(0, 1, [gen_cases.c2h_data(case.rng, 21, 0, bytes(520), last=True, success=False)])
    top, unit = run_slice(case)
    assert statuses(unit) == [(20, INVALID_CTX, 1, 1), (21, INVALID_CTX, 1, 0)]
    assert [(c.tag, c.status, c.success) for c in top.completions[0]] == [(20, INVALID_CTX, 1), (21, INVALID_CTX, 0)]
    assert unit.host_writes == []


def test_other_pdu_does_not_touch_tag_zero():
    case = make_case()
    command = case.command(0, 2, format=0, pi_type=1, prchk=7, strip=1)
    case.send_all(2, 5, [command.pdu(0, 520)])
    case.send(2, 5, gen_cases.capsule_resp(case.rng, hdgst=True))
    case.send_all(2, 5, [command.pdu(520, 1040, last=True)])
    top, unit = run_slice(case, 2)
    assert statuses(unit) == [(0, OK, 0, 0), (0, OTHER, 0, 0), (0, OK, 1, 1)]
    assert [(c.tag, c.slice, c.status) for c in top.completions[2]] == [(0, 2, OK)]
    assert top.completions[2][0].bits() == 0x0C00


def test_other_pdus_of_any_length_keep_the_held_block():
    case = make_case()
    command = case.command(0, 2, format=0, pi_type=1, prchk=7, strip=1)
    case.send_all(1, 0x80, [command.pdu(0, 300)])
    lengths = [8, 12, 24, 40, 60, 72, 128, 152]
    for length in lengths:
        case.send(1, 0x80, gen_cases.other_pdu(case.rng, gen_cases.C2H_TERM_REQ, length))
    case.send_all(1, 0x80, [command.pdu(300, 1040, last=True)])
    top, unit = run_slice(case, 1)
    print(f"payload words of the other PDUs: {[-(-length // 16) for length in lengths]}")
    assert statuses(unit) == [(0, OK, 0, 0)] + [(0, OTHER, 0, 0)] * len(lengths) + [(0, OK, 1, 1)]
    assert unit.other_count == len(lengths) and unit.pdu_count == 2
    assert [(c.tag, c.status) for c in top.completions[1]] == [(0, OK)]


def test_connections_case_pairs_every_connection_with_its_bit_7_twin():
    case = gen_cases.CASES["connections"]()
    for number, stream in enumerate(case.streams):
        conns = {word.conn for word in stream}
        print(f"slice {number}: connections {sorted(conns)}")
        assert {conn ^ 0x80 for conn in conns} == conns

        # Count the PDU starts that find the twin holding a partial block
        held = set()
        meets = dict.fromkeys(conns, 0)
        for pdu in split_pdus(stream):
            pdu.parse()
            if pdu.pdu_type != C2H_DATA:
                continue
            meets[pdu.conn] += pdu.conn ^ 0x80 in held
            if (pdu.datao + pdu.datal) % 520:
                held.add(pdu.conn)
            else:
                held.discard(pdu.conn)
        assert min(meets.values()) >= 3
    other = [len(pdu.data) for stream in case.streams for pdu in split_pdus(stream) if pdu.data[0] != C2H_DATA]
    assert {-(-length // 16) for length in other} >= {1, 2, 3, 4, 5, 8}


def test_host_words_follow_the_emission_rules():
    for name in ("formats", "pages", "b2b", "tails", "random", "connections"):
        if name not in gen_cases.CASES:
            continue
        case = gen_cases.CASES[name]()
        top = case.run()
        print(f"checking host words of {name}")
        for unit in top.slices:
            for write in unit.host_writes:
                lanes = write.strb >> (write.strb & -write.strb).bit_length() - 1
                assert write.strb and lanes & (lanes + 1) == 0
                if write.word == 255:
                    assert write.end


# First errors held across PDUs
def test_errors_case_holds_a_first_error_in_every_row():
    whole = gen_cases.CASES["errors"]().run()
    ending = gen_cases.CASES["errors_end"]().run()
    final = {c.tag: c.status for cpls in whole.completions for c in cpls}
    alone = {c.tag: c.status for cpls in ending.completions for c in cpls}
    assert sorted(final) == sorted(alone)

    # A first error held by a PDU without LAST_PDU changes the completion in every row
    carried = {tag >> 3 for tag in final if final[tag] != OK and alone[tag] != final[tag]}
    print(f"rows whose completion carries an earlier PDU's error: {len(carried)}")
    assert carried == set(range(64))
    assert {tag & 7 for tag in final} == set(range(8))
    assert {final[tag] for tag in final} == {OK, GUARD, APPTAG, REFTAG}


# Whole cases against the plain transfer data
@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_host_image_matches_the_transfers(name):
    case = gen_cases.CASES[name]()
    top = case.run()
    image = {address: (strb, data) for address, strb, data in top.host_image()}
    status = {c.tag: c.status for cpls in top.completions for c in cpls}
    print(f"checking the host image of {name}: {len(image)} words, {len(case.commands)} commands")

    found = 0
    for command in case.commands:
        ctx = command.ctx
        if not ctx.usable:
            continue
        if ctx.strip:
            host = b"".join(command.stream[i * command.size:i * command.size + ctx.data_size]
                            for i in range(command.blocks))
        else:
            host = bytes(command.stream)
        whole = case.sent_whole and status.get(command.tag) in (OK, GUARD, APPTAG, REFTAG)
        for h in range(len(host)):
            p = ctx.page_offset + h
            page = (ctx.page_ptr + (p >> 12)) % 2048
            address = (case.addr_hi << 51) | (case.pfl[page] << 12) | (p & 0xFF0)
            strb, data = image.get(address, (0, b""))
            if strb >> (p & 15) & 1:
                assert data[p & 15] == host[h]
                found += 1
            else:
                assert not whole, f"command {command.tag:#x} misses host byte {h}"

    # Allow no write outside the transfers
    assert found == sum(bin(strb).count("1") for strb, _ in image.values())


# STATUS escape flags by stepping
def test_status_follows_the_revision():
    for revision, flags in (("A0", 0x0), ("A1", 0xB)):
        case = gen_cases.CASES["random"]()
        case.revision = revision
        top = case.run()
        print(f"{revision}: escapes {[unit.esc_count for unit in top.slices]}, STATUS {top.status:#x}")
        assert [unit.esc_count > 0 for unit in top.slices] == [True, True, False, True]
        assert top.status == flags

        # Clear by writing 1, keep under 0
        top.write_status(0x0)
        assert top.status == flags
        top.write_status(0x5)
        assert top.status == flags & 0xA
        top.reset_registers()
        assert top.status == 0


def test_unknown_revision_is_refused():
    case = make_case()
    case.revision = "B0"
    with pytest.raises(ValueError):
        case.run()


def write_cases(out, revision, names):
    environment = dict(os.environ, REVISION=revision)
    subprocess.run([sys.executable, str(HERE / "gen_cases.py"), "--out", str(out)] + names, check=True,
                   env=environment)


def test_a1_cases_add_status_alone(tmp_path):
    print("writing checks and random for A0 and A1")
    names = ["checks", "random"]
    write_cases(tmp_path / "A0", "A0", names)
    write_cases(tmp_path / "A1", "A1", names)
    for name, flags in zip(names, (0xF, 0xB)):
        files = sorted(path.name for path in (tmp_path / "A0" / name).iterdir())
        assert files == sorted(path.name for path in (tmp_path / "A1" / name).iterdir())
        others = [file for file in files if file != "meta.hex"]
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / "A0" / name, tmp_path / "A1" / name, others,
                                                   shallow=False)
        assert mismatch == [] and errors == []
        base = (tmp_path / "A0" / name / "meta.hex").read_text().splitlines()
        respin = (tmp_path / "A1" / name / "meta.hex").read_text().splitlines()
        assert respin[:-1] == base
        assert int(respin[-1], 16) == flags


# Generated vectors
def test_generation_is_reproducible(tmp_path):
    print("regenerating every case twice")
    for run in ("first", "second"):
        write_cases(tmp_path / run, "A0", [])
    committed = HERE.parent / "tests" / "cases"
    for folder in sorted((tmp_path / "first").iterdir()):
        names = sorted(path.name for path in folder.iterdir())
        match, mismatch, errors = filecmp.cmpfiles(folder, tmp_path / "second" / folder.name, names, shallow=False)
        assert mismatch == [] and errors == []
        match, mismatch, errors = filecmp.cmpfiles(folder, committed / folder.name, names, shallow=False)
        assert mismatch == [] and errors == [], f"tests/cases/{folder.name} differs from its generator"
        assert sorted(path.name for path in (committed / folder.name).iterdir()) == names


def test_vector_headers_and_widths():
    widths = {"pay": 36, "hw": 45, "done": 4, "cpl": 16, "host": 52, "meta": 8, "blocks": 8}
    for folder in sorted((HERE.parent / "tests" / "cases").iterdir()):
        print(f"checking {folder.name}")
        meta = [int(line, 16) for line in (folder / "meta.hex").read_text().splitlines()[1:]]
        assert len(meta) == 39
        for path in folder.glob("*.hex"):
            lines = path.read_text(encoding="utf-8").splitlines()
            assert lines[0] == gen_cases.HEADER
            prefix = path.stem.rstrip("0123456789")
            if prefix in widths:
                assert all(len(line) == widths[prefix] for line in lines[1:])
        for number in range(4):
            for prefix, slot in (("pay", 0), ("hw", 4), ("done", 8), ("cpl", 12)):
                count = len((folder / f"{prefix}{number}.hex").read_text().splitlines()) - 1
                assert count == meta[slot + number]
