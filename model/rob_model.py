#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# FRAME
START_TYPE = 0x78
FRAME_BYTES = 80
LINE_BYTES = 64
WORDS_PER_PACKET = 5
WORDS_BEFORE_CUT = 2

# STORE
CONTEXTS = 32
SLOTS = 16
SEQ_COUNT = 4096
HALF = 2048

# TIMING CORNERS
# The links run on their own clocks, so the order in which their packets
# reach the store is known only to within a few link words. Every segment is
# played with link 1 early, on time and late, and with releases at once or
# lagging, and a case whose verdicts differ between these corners is refused.
# This samples the interleaves and does not enumerate them. The margin covers
# lane skew after deskew (4 words), start phase (1), write wait (3 cycles,
# about 2.3 words) and framer latency, rounded up.
TIMING_MARGIN = 8
DRIFT = 400e-6
# A pick can wait behind 31 other contexts at one pick per cycle.
RELEASE_LAG = 24

DROP_REASONS = ("crc", "sync", "start", "requester", "window", "stale",
                "duplicate", "aborted")
FAULTS = ("none", "crc", "sync", "start")

CHECK_STRING = b"123456789"
CHECK_CRC = 0xCBF43926
CRC_RESIDUE = 0x2144DF1C


class CaseError(Exception):
    pass


# CRC AND FRAME BUILDER

def crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ 0xEDB88320
            else:
                crc >>= 1
    return crc ^ 0xFFFFFFFF


def header_word(requester, seq, opcode, address):
    return ((requester & 0xFF)
            | (seq & 0xFFF) << 8
            | (opcode & 0xF) << 20
            | (address & 0xFF_FFFF_FFFF) << 24)


def line_bytes(requester, seq, opcode):
    return bytes((requester * 7 + seq * 13 + j * 29 + opcode) % 256
                 for j in range(LINE_BYTES))


def build_frame(requester, seq, opcode, address):
    """Packet bytes 0..79 as the lanes carry them."""
    header = header_word(requester, seq, opcode, address).to_bytes(8, "little")
    body = header + line_bytes(requester, seq, opcode)
    crc = crc32(body).to_bytes(4, "little")
    frame = bytes([START_TYPE]) + body + crc + bytes(3)
    assert len(frame) == FRAME_BYTES
    return frame


def out_data(requester, seq, opcode, address):
    """The 576-bit output word, {line, header}."""
    header = header_word(requester, seq, opcode, address)
    line = int.from_bytes(line_bytes(requester, seq, opcode), "little")
    return line << 64 | header


# CASE FILE

class Packet:
    def __init__(self, number, link, requester, seq, opcode, address, fault):
        self.number = number
        self.link = link
        self.requester = requester
        self.seq = seq
        self.opcode = opcode
        self.address = address
        self.fault = fault
        self.done = None          # link word in which the packet is complete


class Segment:
    def __init__(self):
        self.windows = []
        self.packets = []
        self.position = [0, 0]
        self.pending_cut = [None, None]


def parse_int(text, line_number, low, high, base=10):
    try:
        value = int(text, base)
    except ValueError:
        raise CaseError(f"line {line_number}: '{text}' is not a number")
    if not low <= value <= high:
        raise CaseError(f"line {line_number}: {value} outside {low}..{high}")
    return value


def parse_case(text):
    segments = [Segment()]
    packet_count = 0
    for line_number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].split()
        if not line:
            continue
        keyword, fields = line[0], line[1:]
        segment = segments[-1]

        if keyword == "packet":
            if len(fields) != 6:
                raise CaseError(f"line {line_number}: packet needs 6 fields")
            link = parse_int(fields[0], line_number, 0, 1)
            requester = parse_int(fields[1], line_number, 0, 255)
            seq = parse_int(fields[2], line_number, 0, SEQ_COUNT - 1)
            opcode = parse_int(fields[3], line_number, 0, 15)
            address = parse_int(fields[4], line_number, 0, 0xFF_FFFF_FFFF, 16)
            fault = fields[5]
            if fault not in FAULTS:
                raise CaseError(f"line {line_number}: unknown fault '{fault}'")
            packet = Packet(packet_count, link, requester, seq, opcode,
                            address, fault)
            packet_count += 1
            segment.pending_cut[link] = None
            if fault == "start":
                segment.position[link] += WORDS_BEFORE_CUT
                segment.pending_cut[link] = line_number
            else:
                segment.position[link] += WORDS_PER_PACKET
            packet.done = segment.position[link]
            segment.packets.append(packet)

        elif keyword == "idle":
            if len(fields) != 2:
                raise CaseError(f"line {line_number}: idle needs 2 fields")
            link = parse_int(fields[0], line_number, 0, 1)
            if segment.pending_cut[link] is not None:
                raise CaseError(f"line {line_number}: idle on link {link} "
                                "after a start fault, which needs the next "
                                "packet of that link")
            segment.position[link] += parse_int(fields[1], line_number, 0,
                                                10**9)

        elif keyword == "drain":
            if fields:
                raise CaseError(f"line {line_number}: drain takes no fields")
            check_cuts(segment)
            segments.append(Segment())

        elif keyword == "window":
            if len(fields) != 4:
                raise CaseError(f"line {line_number}: window needs 4 fields")
            if segment.packets or any(segment.position):
                raise CaseError(f"line {line_number}: window is allowed only "
                                "right after a drain")
            context = parse_int(fields[0], line_number, 0, CONTEXTS - 1)
            new_head = parse_int(fields[1], line_number, 0, SEQ_COUNT - 1)
            expected = parse_int(fields[2], line_number, 0, SEQ_COUNT - 1)
            force = parse_int(fields[3], line_number, 0, 1)
            segment.windows.append((context, new_head, expected, force))

        else:
            raise CaseError(f"line {line_number}: unknown keyword '{keyword}'")

    check_cuts(segments[-1])
    return segments


def check_cuts(segment):
    for line_number in segment.pending_cut:
        if line_number is not None:
            raise CaseError(f"line {line_number}: a start fault needs a "
                            "following packet on the same link")


# STORE

class Context:
    def __init__(self):
        self.head = 0
        self.stored = {}          # slot -> seq

    def check(self, seq):
        offset = (seq - self.head) % SEQ_COUNT
        if offset >= HALF:
            return "stale"
        if offset >= SLOTS:
            return "window"
        if seq % SLOTS in self.stored:
            return "duplicate"
        return "accept"

    def release(self):
        released = []
        while self.stored.get(self.head % SLOTS) == self.head:
            del self.stored[self.head % SLOTS]
            released.append(self.head)
            self.head = (self.head + 1) % SEQ_COUNT
        return released

    def window_reset(self, new_head, expected, force):
        if not force and self.head != expected:
            return "not_applied", 0
        kept = {}
        discarded = 0
        for slot, seq in self.stored.items():
            if (seq - new_head) % SEQ_COUNT < SLOTS:
                kept[slot] = seq
            else:
                discarded += 1
        self.head = new_head
        self.stored = kept
        return "applied", discarded


def framer_verdict(packet):
    if packet.fault != "none":
        return packet.fault
    if packet.requester >= CONTEXTS:
        return "requester"
    return None


def play_segment(contexts, segment, link1_shift, lag):
    """One timing corner. Returns per-packet verdicts and the releases."""
    events = []
    for packet in segment.packets:
        if framer_verdict(packet) is not None:
            continue
        time = packet.done
        if packet.link == 1:
            time += link1_shift * (TIMING_MARGIN + DRIFT * time)
        events.append((time, packet.link, packet.number, "write", packet))
    events.sort(key=lambda event: event[:3])

    verdicts = {}
    releases = []
    pending = []
    for time, _, _, _, packet in events:
        if lag:
            # Releases that are RELEASE_LAG words old have happened by now.
            while pending and pending[0][0] + RELEASE_LAG <= time:
                _, requester = pending.pop(0)
                releases += [(requester, seq)
                             for seq in contexts[requester].release()]
        context = contexts[packet.requester]
        verdict = context.check(packet.seq)
        verdicts[packet.number] = verdict
        if verdict == "accept":
            context.stored[packet.seq % SLOTS] = packet.seq
            if lag:
                pending.append((time, packet.requester))
            else:
                releases += [(packet.requester, seq)
                             for seq in context.release()]
    for requester in range(CONTEXTS):
        releases += [(requester, seq) for seq in contexts[requester].release()]
    return verdicts, releases


def copy_contexts(contexts):
    copies = []
    for context in contexts:
        copy = Context()
        copy.head = context.head
        copy.stored = dict(context.stored)
        copies.append(copy)
    return copies


def run_case(segments):
    contexts = [Context() for _ in range(CONTEXTS)]
    drops = dict.fromkeys(DROP_REASONS, 0)
    accepted = 0
    releases = []
    windows = []

    for index, segment in enumerate(segments):
        for context, new_head, expected, force in segment.windows:
            result, discarded = contexts[context].window_reset(
                new_head, expected, force)
            windows.append((result, discarded))
            releases += [(context, seq) for seq in contexts[context].release()]

        for packet in segment.packets:
            verdict = framer_verdict(packet)
            if verdict is not None:
                drops[verdict] += 1

        corners = []
        for shift in (0, -1, 1):
            for lag in (False, True):
                trial = copy_contexts(contexts)
                verdicts, corner_releases = play_segment(trial, segment,
                                                         shift, lag)
                corners.append((verdicts, trial, corner_releases))
        # Copies of one packet on both links may swap verdicts, so compare
        # the verdicts of each distinct packet as a sorted list.
        def verdict_table(verdicts):
            table = {}
            for packet in segment.packets:
                if packet.number in verdicts:
                    key = (packet.requester, packet.seq, packet.opcode,
                           packet.address)
                    table.setdefault(key, []).append(verdicts[packet.number])
            return {key: sorted(value) for key, value in table.items()}

        verdicts, final, segment_releases = corners[0]
        table = verdict_table(verdicts)
        for other, _, _ in corners[1:]:
            for key, value in verdict_table(other).items():
                if value != table[key]:
                    raise CaseError(
                        f"segment {index + 1}: requester {key[0]} seq "
                        f"{key[1]} gives {'/'.join(table[key])} or "
                        f"{'/'.join(value)} depending on timing between "
                        "the links")
        contexts = final
        releases += segment_releases
        for verdict in verdicts.values():
            if verdict == "accept":
                accepted += 1
            else:
                drops[verdict] += 1

    return releases, drops, accepted, windows


def expect_text(case_path, releases, drops, accepted, windows):
    lines = [f"# generated by model/rob_model.py from {case_path.name}; "
             "do not edit"]
    lines += [f"release {requester} {seq}" for requester, seq in releases]
    lines += [f"drops {reason} {drops[reason]}" for reason in DROP_REASONS]
    lines.append(f"accepted {accepted}")
    lines += [f"window {result} {discarded}" for result, discarded in windows]
    return "\n".join(lines) + "\n"


def model_case(case_path):
    segments = parse_case(case_path.read_text())
    return expect_text(case_path, *run_case(segments))


# KNOWN ANSWER

KNOWN_PACKET = (5, 0x123, 3, 0x0123456789)


def known_answer_text():
    requester, seq, opcode, address = KNOWN_PACKET
    frame = build_frame(requester, seq, opcode, address)
    header = header_word(requester, seq, opcode, address)
    lines = [
        "# generated by model/rob_model.py --known-answer; do not edit",
        "# hex fields, frame and check_string byte 0 first",
        f"check_string {CHECK_STRING.hex()}",
        f"check_crc {crc32(CHECK_STRING):08x}",
        f"packet {requester} {seq} {opcode} {address:010x}",
        f"header {header:016x}",
        f"frame {frame.hex()}",
        f"crc {crc32(frame[1:73]):08x}",
        f"out_data {out_data(requester, seq, opcode, address):0144x}",
    ]
    return "\n".join(lines) + "\n"


# SELF TEST

def self_test():
    failures = []

    def expect(name, got, wanted):
        if got != wanted:
            failures.append(f"{name}: got {got!r}, wanted {wanted!r}")

    expect("crc32 check string", crc32(CHECK_STRING), CHECK_CRC)

    frame = build_frame(*KNOWN_PACKET)
    expect("frame length", len(frame), FRAME_BYTES)
    expect("start type", frame[0], START_TYPE)
    expect("requester byte", frame[1], 5)
    expect("sequence bytes", frame[2] | (frame[3] & 0x0F) << 8, 0x123)
    expect("opcode nibble", frame[3] >> 4, 3)
    expect("first line byte", frame[9], (5 * 7 + 0x123 * 13 + 3) % 256)
    expect("crc residue", crc32(frame[1:77]), CRC_RESIDUE)
    expect("zero tail", frame[77:], bytes(3))

    # Skip of a lost sequence, the packets behind it are kept.
    context = Context()
    for seq in (1, 2, 3):
        expect(f"accept {seq}", context.check(seq), "accept")
        context.stored[seq % SLOTS] = seq
    expect("head waits", context.release(), [])
    expect("skip applied", context.window_reset(1, 0, 0), ("applied", 0))
    expect("released after skip", context.release(), [1, 2, 3])
    expect("late packet stale", context.check(0), "stale")

    # A skip on a stale head is not applied, a forced one is.
    expect("skip not applied", context.window_reset(5, 0, 0),
           ("not_applied", 0))
    context.stored[5 % SLOTS] = 5
    context.stored[20 % SLOTS] = 20
    expect("forced reset", context.window_reset(6, 0, 1), ("applied", 1))
    expect("kept inside new window", context.stored, {20 % SLOTS: 20})

    # Window edges.
    context = Context()
    context.head = 4090
    expect("last in window", context.check((4090 + 15) % SEQ_COUNT), "accept")
    expect("first ahead", context.check((4090 + 16) % SEQ_COUNT), "window")
    expect("last ahead", context.check((4090 + 2047) % SEQ_COUNT), "window")
    expect("first behind", context.check((4090 + 2048) % SEQ_COUNT), "stale")

    # A duplicate behind a gap is a duplicate at every timing corner.
    case = ("packet 0 3 1 0 0 none\npacket 1 3 1 0 0 none\n"
            "drain\nwindow 3 1 0 0\n")
    releases, drops, accepted, windows = run_case(parse_case(case))
    expect("duplicate releases", releases, [(3, 1)])
    expect("duplicate count", drops["duplicate"], 1)
    expect("duplicate accepted", accepted, 1)
    expect("duplicate window", windows, [("applied", 0)])

    # A duplicate of the head is timing dependent and must be refused.
    case = "packet 0 3 0 0 0 none\npacket 1 3 0 0 0 none\n"
    try:
        run_case(parse_case(case))
        failures.append("timing-dependent duplicate was not refused")
    except CaseError:
        pass

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"self-test: {len(failures)} failure(s)")
    return 1 if failures else 0


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(
        description="rob_rx packet-level reference model")
    parser.add_argument("cases", nargs="*", type=Path)
    parser.add_argument("--check", action="store_true",
                        help="compare with the existing .expect files")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--known-answer", type=Path, metavar="FILE",
                        help="write the CRC and frame known answers")
    args = parser.parse_args()

    if args.self_test:
        return self_test()

    if args.known_answer:
        text = known_answer_text()
        if args.check:
            if (not args.known_answer.exists()
                    or args.known_answer.read_text() != text):
                print(f"DIFFERS {args.known_answer}")
                return 1
            print(f"same {args.known_answer}")
        else:
            args.known_answer.write_text(text)
            print(f"wrote {args.known_answer}")
        return 0

    if not args.cases:
        parser.error("no case file given")

    status = 0
    for case_path in args.cases:
        expect_path = case_path.with_suffix(".expect")
        try:
            text = model_case(case_path)
        except (CaseError, OSError) as error:
            print(f"ERROR {case_path}: {error}")
            status = 1
            continue
        if args.check:
            if not expect_path.exists() or expect_path.read_text() != text:
                print(f"DIFFERS {expect_path}")
                status = 1
            else:
                print(f"same {expect_path}")
        else:
            expect_path.write_text(text)
            print(f"wrote {expect_path}")
    return status


if __name__ == "__main__":
    sys.exit(main())
