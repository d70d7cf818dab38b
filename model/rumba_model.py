#!/usr/bin/env python3
import random
import sys

# link format
SYMBOL_UI = 28
CODE_TRAIN = 0x24
CODE_SOL = 0x09
CODE_CFG = 0x1E
CODE_IDLE = 0x33
ARG_TRAIN = 0xC9C9
ARG_IDLE = 0x2727
CODES = (CODE_TRAIN, CODE_SOL, CODE_CFG, CODE_IDLE)

# line and port geometry
LANES = 4
PORTS = 4
LINE_PIXELS = 1920
SEGMENT_PIXELS = 480
DATA_SYMBOLS = 480
GROUP_PIXELS = 5
GROUP_WORDS = 12
LINE_WORDS = 1152

# timing, in core cycles unless named otherwise
CORE_UI = 6
PORT_CYCLE = 2
LINE_BURST_EDGES = LINE_WORDS + 1
STANDBY_BOUND = 5334
STANDBY_SETTLE = 256
SOFT_RESET_CYCLES = 16
REF_CYCLE = 4

# clock monitor window, and the delay from its count edge to lock and fault, in reference cycles
MONITOR_WINDOW = 32
MONITOR_PIN_DELAY = 3

# registers
REG_MODE = 0x00
REG_LANE_EN = 0x01
REG_TRIM = 0x02
REG_FAULT_EN = 0x03
REG_FAULT_CLR = 0x04
REG_SOFT_RST = 0x05
REG_ECC_INJ = 0x06

RST_LANE1 = 0x01
RST_LANE2 = 0x02
RST_LANE3 = 0x04
RST_PIXEL = 0x08
RST_PORT = 0x10
RST_MONITOR = 0x20

# fault causes
CAUSE_CDR_LOCK = 0
CAUSE_FRAMING = 1
CAUSE_DESKEW = 2
CAUSE_CRC = 3
CAUSE_ECC = 4
CAUSE_OVERRUN = 5
CAUSE_CFG_DROP = 6
CAUSE_CLOCK = 7
CAUSE_SYMBOL = 8
CAUSE_CORRECTABLE = 9
ALL_CAUSES = 0x1FF

# release 1.2 adds cause 9, whose enable resets to 0
CAUSE_MASK = 0x3FF
FAULT_EN_RESET = 0x1FF


def ones(value):
    return bin(value).count("1")


def symbol(payload, k):
    parity = (ones(payload) + k) & 1
    return (1 << 27) | (payload << 3) | (k << 2) | (parity << 1)


def control(code, argument):
    return symbol((code << 16) | argument, 1)


def data(payload):
    return symbol(payload, 0)


TRAIN = control(CODE_TRAIN, ARG_TRAIN)
IDLE = control(CODE_IDLE, ARG_IDLE)


def sol(number):
    return control(CODE_SOL, number & 0xFFFF)


def bits_of(word, count=SYMBOL_UI):
    return [(word >> (count - 1 - i)) & 1 for i in range(count)]


def word_of(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


def decode(word):
    payload = (word >> 3) & 0xFFFFFF
    k = (word >> 2) & 1
    clock_ok = ((word >> 27) & 1) == 1 and (word & 1) == 0
    parity_ok = ones((word >> 1) & 0x3FFFFFF) % 2 == 0
    return clock_ok, parity_ok, payload, k


def rotate(word, shift):
    bits = bits_of(word)
    return word_of(bits[shift:] + bits[:shift])


def transitions(word):
    bits = bits_of(word)
    return sum(bits[i] != bits[i - 1] for i in range(SYMBOL_UI))


def rising_positions(word):
    bits = bits_of(word)
    return [i for i in range(1, SYMBOL_UI) if bits[i] == 1 and bits[i - 1] == 0]


def break_clock(word):
    return word & ~(1 << 27)


def break_parity(word):
    return word ^ 0b10


def crc16(payloads):
    crc = 0xFFFF
    for payload in payloads:
        for i in range(23, -1, -1):
            feedback = ((crc >> 15) & 1) ^ ((payload >> i) & 1)
            crc = (crc << 1) & 0xFFFF
            if feedback:
                crc ^= 0x1021
    return crc


def crc16_bytes(message):
    crc = 0xFFFF
    for byte in message:
        for i in range(7, -1, -1):
            feedback = ((crc >> 15) & 1) ^ ((byte >> i) & 1)
            crc = (crc << 1) & 0xFFFF
            if feedback:
                crc ^= 0x1021
    return crc


class Packet:
    def __init__(self, downstream, port, payloads, crc_error=False, header_extra=0, cut=False):
        self.downstream = downstream
        self.port = port
        self.payloads = list(payloads)
        header = (CODE_CFG << 16) | (int(downstream) << 15) | (port << 12) | header_extra
        header |= len(self.payloads) - 1
        crc = crc16([header] + self.payloads)
        if crc_error:
            crc ^= 0x0100
        self.symbols = [symbol(header, 1)] + [data(p) for p in self.payloads]
        if not cut:
            self.symbols.append(data(crc))
        self.crc_error = crc_error
        self.reserved = header_extra != 0
        self.cut = cut
        self.trial = 0
        self.race = False
        self.holds_line = False

    def writes(self):
        return [((p >> 16) & 0xFF, p & 0xFFFF) for p in self.payloads]

    def words(self):
        return [p & 0x3FF for p in self.payloads]


def register_packet(writes, **options):
    return Packet(False, 0, [((a & 0xFF) << 16) | (d & 0xFFFF) for a, d in writes], **options)


def downstream_packet(port, words, **options):
    return Packet(True, port, [w & 0x3FF for w in words], **options)


# sec-ded, extended hamming over 24 data bits: positions 1..29 with check bits at the
# powers of two, then an overall parity bit
DATA_POSITIONS = [p for p in range(1, 30) if p & (p - 1)]
CHECK_POSITIONS = [1, 2, 4, 8, 16]


def secded_encode(pixel):
    code = {}
    for i, position in enumerate(DATA_POSITIONS):
        code[position] = (pixel >> i) & 1
    for position in CHECK_POSITIONS:
        code[position] = 0
        for p in DATA_POSITIONS:
            if p & position:
                code[position] ^= code[p]
    check = 0
    for i, position in enumerate(CHECK_POSITIONS):
        check |= code[position] << i
    overall = ones(pixel) + ones(check)
    check |= (overall & 1) << 5
    return (check << 24) | pixel


def secded_decode(word):
    pixel = word & 0xFFFFFF
    check = (word >> 24) & 0x3F
    code = {}
    for i, position in enumerate(DATA_POSITIONS):
        code[position] = (pixel >> i) & 1
    for i, position in enumerate(CHECK_POSITIONS):
        code[position] = (check >> i) & 1
    syndrome = 0
    for position in CHECK_POSITIONS:
        parity = 0
        for p in range(1, 30):
            if p & position:
                parity ^= code[p]
        if parity:
            syndrome |= position
    overall = (ones(word & 0x3FFFFFFF)) & 1
    if syndrome == 0 and overall == 0:
        return pixel, "ok"
    if overall == 1:
        if syndrome in DATA_POSITIONS:
            pixel ^= 1 << DATA_POSITIONS.index(syndrome)
        return pixel, "corrected"
    return pixel, "uncorrectable"


# ECC_INJ holds two 5-bit positions, each with its enable bit above it
def injected_bits(ecc_inject):
    mask = 0
    for field in (ecc_inject & 0x3F, (ecc_inject >> 6) & 0x3F):
        if field & 0x20:
            mask |= 1 << (field & 0x1F)
    return mask & 0x3FFFFFFF


def ecc_inject_value(first=None, second=None):
    value = 0
    if first is not None:
        value |= 0x20 | first
    if second is not None:
        value |= (0x20 | second) << 6
    return value


def stored_pixel(pixel, ecc_inject, flipped=0):
    word = secded_encode(pixel) ^ injected_bits(ecc_inject) ^ flipped
    value, status = secded_decode(word)
    return value, status


# port cycles from a line start to the read of a bank address, five reads in every twelve beats
def read_offset(address):
    return PORT_CYCLE * (GROUP_WORDS * (address // GROUP_PIXELS) + address % GROUP_PIXELS)


# In test mode the core takes one sample word in four, so a lane sends every 6-UI group of its
# stream four times over.
def repeat_groups(items, times):
    bits = []
    for count, value in items:
        bits.extend(bits_of(value, count))
    bits.extend([0] * (-len(bits) % CORE_UI))
    repeated = []
    for i in range(0, len(bits), CORE_UI):
        repeated.extend([(CORE_UI, word_of(bits[i:i + CORE_UI]))] * times)
    return repeated


def port_words(segment):
    words = []
    for g in range(len(segment) // GROUP_PIXELS):
        group = 0
        for i in range(GROUP_PIXELS):
            group |= segment[GROUP_PIXELS * g + i] << (24 * i)
        for j in range(GROUP_WORDS):
            words.append((group >> (10 * j)) & 0x3FF)
    return words


def unpack_words(words):
    pixels = []
    for g in range(len(words) // GROUP_WORDS):
        group = 0
        for j in range(GROUP_WORDS):
            group |= words[GROUP_WORDS * g + j] << (10 * j)
        for i in range(GROUP_PIXELS):
            pixels.append((group >> (24 * i)) & 0xFFFFFF)
    return pixels


class Line:
    def __init__(self, pixels, number):
        self.pixels = list(pixels)
        self.number = number
        self.early_end = False
        self.symbol_error = False
        self.trial = 0
        self.ecc_inject = 0
        self.flipped = {}

    def stored(self, port, ecc_inject):
        segment = self.pixels[SEGMENT_PIXELS * port:SEGMENT_PIXELS * (port + 1)]
        return [stored_pixel(p, ecc_inject, self.flipped.get((port, address), 0)) for address, p in enumerate(segment)]

    def port_words(self, port, ecc_inject):
        return port_words([value for value, _ in self.stored(port, ecc_inject)])

    # core cycle at which the line writer stores a bank address of a port
    def write_time(self, port, address):
        return self.sol_time + ((SEGMENT_PIXELS * port + address) // LANES + 1) * SYMBOL_UI / CORE_UI


class Burst:
    def __init__(self, kind, words, start, end, trial=0):
        self.kind = kind
        self.words = list(words)
        self.start = start
        self.end = end
        self.trial = trial
        self.swappable = False

    def key(self):
        return (self.kind, tuple(self.words), self.trial)


class Receiver:
    def __init__(self, latency, config_latency, gap, bank_policy):
        self.latency = latency
        self.config_latency = config_latency
        self.gap = gap * PORT_CYCLE
        self.bank_policy = bank_policy
        self.bursts = [[] for _ in range(PORTS)]
        self.causes = []
        self.reads = []
        self.fault_writes = []
        self.reset_registers()
        self.reset_datapath()
        self.standby = "off"
        self.standby_time = 0
        self.exit_done = 0

    def reset_registers(self):
        self.ecc_inject = 0

    def reset_datapath(self):
        self.bank_busy = [None, None]
        self.bank_free_at = [0, 0]
        self.next_bank = 0
        self.writing = None
        self.ready = []
        self.port_free = [0] * PORTS
        self.active = [None] * PORTS
        self.queue = [None] * PORTS
        self.queued_packet = [None] * PORTS
        self.port_reset_until = 0
        self.pixel_reset_until = 0
        self.any_bank = False
        self.bank_line = [None, None]

    def cause(self, time, number):
        self.causes.append((time, number))

    # ecc causes of the words that a line burst reads, each dropped again if a reset cuts the
    # burst before its read
    def read_causes(self, burst, stored, addresses):
        for address in addresses:
            status = stored[address][1]
            if status != "ok":
                number = CAUSE_ECC if status == "uncorrectable" else CAUSE_CORRECTABLE
                self.reads.append((burst.start + read_offset(address), number, burst))

    # fault pin levels from the causes that the model follows, as (time, level) after each
    # event: set wins over clear, and only a chip reset clears the causes and FAULT_EN
    def fault_timeline(self):
        entries = [(t, 2, "set", number) for t, number in self.causes]
        entries += [(t, 2, "set", number) for t, number, _ in self.reads]
        entries += [(t, 0 if kind == "reset" else 1, kind, value) for t, kind, value in self.fault_writes]
        enable = FAULT_EN_RESET
        held = 0
        timeline = []
        for t, _, kind, value in sorted(entries, key=lambda e: (e[0], e[1])):
            if kind == "set":
                held |= 1 << value
            elif kind == "clear":
                held &= ~value
            elif kind == "enable":
                enable = value
            else:
                held = 0
                enable = FAULT_EN_RESET
            timeline.append((t, int(bool(held & enable & CAUSE_MASK))))
        return timeline

    def fault_level(self, time):
        level = 0
        for t, value in self.fault_timeline():
            if t > time:
                break
            level = value
        return level

    # whether the level is reached at some time from start to deadline
    def fault_reached(self, start, deadline, value, timeline=None):
        level = 0
        for t, after in timeline if timeline is not None else self.fault_timeline():
            if t > deadline:
                break
            if t > start and level == value:
                return True
            level = after
        return level == value

    def bank_free(self, bank, time):
        return self.bank_busy[bank] is None and self.bank_free_at[bank] <= time

    def advance(self, time):
        while True:
            line_start = None
            if self.ready:
                line, ready_time = self.ready[0]
                line_start = max(ready_time, max(self.port_free))
            config = None
            for port in range(PORTS):
                if self.queue[port] is None:
                    continue
                words, arrival, trial = self.queue[port]
                start = max(arrival, self.port_free[port])
                if self.ready and self.ready[0][1] <= start:
                    continue
                if config is None or start < config[0]:
                    config = (start, port)
            if line_start is not None and line_start <= time and (config is None or line_start <= config[0]):
                line, ready_time = self.ready.pop(0)
                for burst in self.active:
                    held = getattr(getattr(burst, "packet", None), "holds_line", False)
                    if held and not burst.start < ready_time < burst.end:
                        raise SystemExit("a line start meant to meet a configuration burst in flight becomes pending outside it")
                end = line_start + LINE_BURST_EDGES * PORT_CYCLE
                for port in range(PORTS):
                    stored = line.stored(port, line.ecc_inject)
                    burst = Burst("line", port_words([value for value, _ in stored]), line_start, end, line.trial)
                    burst.line = line
                    self.bursts[port].append(burst)
                    self.active[port] = burst
                    self.port_free[port] = end + self.gap
                    self.read_causes(burst, stored, range(SEGMENT_PIXELS))
                bank = line.bank
                self.bank_busy[bank] = None
                self.bank_free_at[bank] = end
                continue
            if config is not None and config[0] <= time:
                start, port = config
                words, arrival, trial = self.queue[port]
                end = start + len(words) * PORT_CYCLE
                burst = Burst("config", words, start, end, trial)
                burst.packet = self.queued_packet[port]
                self.bursts[port].append(burst)
                self.active[port] = burst
                self.port_free[port] = end + self.gap
                self.queue[port] = None
                continue
            break

    def in_standby(self, time):
        return self.standby in ("entering", "on") or time < self.exit_done

    # events
    def sol(self, time, line):
        time += self.latency
        self.advance(time)
        self.finish_standby_entry(time)
        if self.in_standby(time) or time < self.pixel_reset_until:
            line.accepted = False
            return
        if self.writing is not None:
            raise SystemExit("an SOL arrives while a line is being written, whose outcome the case must not rely on")
        bank = self.next_bank
        if self.bank_policy == "arrival":
            self.next_bank ^= 1
        # a pixel-path reset forgets the alternation, so the line takes whichever bank is free
        if self.any_bank and not self.bank_free(bank, time) and self.bank_free(bank ^ 1, time):
            bank ^= 1
            self.next_bank = bank if self.bank_policy == "accepted" else bank ^ 1
        self.any_bank = False
        if not self.bank_free(bank, time):
            self.cause(time, CAUSE_OVERRUN)
            line.accepted = False
            return
        if self.bank_policy == "accepted":
            self.next_bank ^= 1
        line.accepted = True
        line.bank = bank
        line.sol_time = time
        line.ecc_inject = self.ecc_inject
        line.flipped = {}
        self.bank_line[bank] = line
        self.bank_busy[bank] = "writing"
        self.writing = line

    def written(self, time, line):
        time += self.latency
        self.advance(time)
        if not getattr(line, "accepted", False) or self.writing is not line:
            return
        self.writing = None
        if line.symbol_error:
            self.cause(time, CAUSE_SYMBOL)
        if line.early_end:
            self.cause(time, CAUSE_SYMBOL)
            self.bank_busy[line.bank] = None
            return
        self.bank_busy[line.bank] = "full"
        self.ready.append((line, time))

    def packet(self, time, packet):
        time += self.config_latency
        self.advance(time)
        self.finish_standby_entry(time)
        if packet.cut or packet.reserved:
            self.cause(time, CAUSE_CFG_DROP)
            return
        if packet.crc_error:
            self.cause(time, CAUSE_CRC)
            return
        if not packet.downstream:
            if len(packet.payloads) > 4:
                self.cause(time, CAUSE_CFG_DROP)
                return
            for slot, (address, value) in enumerate(packet.writes()):
                self.register_write(time + slot, address, value)
            return
        port = packet.port
        if self.in_standby(time) or time < self.port_reset_until or self.queue[port] is not None:
            if not packet.trial:
                self.cause(time, CAUSE_CFG_DROP)
                return
        self.queue[port] = (packet.words(), time, packet.trial)
        self.queued_packet[port] = packet
        self.advance(time)

    def register_write(self, time, address, value):
        self.advance(time)
        if address == REG_MODE:
            if value & 1 and self.standby == "off":
                self.standby = "entering"
                self.standby_time = time
            if not value & 1 and self.standby == "entering":
                self.standby = "off"
            if not value & 1 and self.standby == "on":
                self.standby = "off"
                self.exit_done = time + STANDBY_SETTLE + self.latency
                self.reset_datapath()
        elif address == REG_ECC_INJ:
            self.ecc_inject = value & 0xFFF
        elif address == REG_FAULT_EN:
            self.fault_writes.append((time, "enable", value & CAUSE_MASK))
        elif address == REG_FAULT_CLR:
            self.fault_writes.append((time, "clear", value & CAUSE_MASK))
        elif address == REG_SOFT_RST:
            self.soft_reset(time, value)
        elif address > REG_ECC_INJ:
            self.cause(time, CAUSE_CFG_DROP)

    def finish_standby_entry(self, time):
        if self.standby != "entering":
            return
        if time >= self.standby_time + STANDBY_BOUND or (not self.ready and self.writing is None and max(self.port_free) <= time):
            self.discard_writing()
            self.standby = "on"

    def abort(self, time):
        self.advance(time + self.latency)
        self.discard_writing()

    def cut_bursts(self, time, kind="partial"):
        for port in range(PORTS):
            burst = self.active[port]
            if burst is not None and burst.start <= time < burst.end:
                burst.kind = kind
                self.reads = [read for read in self.reads if read[2] is not burst or read[0] < time]
            self.port_free[port] = min(self.port_free[port], time)

    def soft_reset(self, time, bits):
        if bits & (RST_LANE1 | RST_LANE2 | RST_LANE3):
            self.discard_writing()
        if bits & RST_PIXEL:
            self.discard_writing()
            self.pixel_reset_until = time + SOFT_RESET_CYCLES
            self.any_bank = True
        if bits & RST_PORT:
            self.advance(time)
            self.cut_bursts(time, "soft_cut")
            self.port_free = [time + SOFT_RESET_CYCLES] * PORTS
            self.queue = [None] * PORTS
            for line, _ in self.ready:
                self.bank_busy[line.bank] = None
            self.ready = []
            self.bank_free_at = [min(b, time) for b in self.bank_free_at]
            self.port_reset_until = time + SOFT_RESET_CYCLES

    def discard_writing(self):
        if self.writing is not None:
            self.bank_busy[self.writing.bank] = None
            self.writing = None

    # A bit flipped in a bank reaches the line whose word it holds, from that word's write to
    # its read. Flips close to either are refused, because their outcome depends on latency.
    def flip(self, time, request, margin=24):
        port, bank, address, position = request
        self.advance(time)
        line = self.bank_line[bank]
        if line is None or address >= SEGMENT_PIXELS:
            return
        burst = next((b for b in self.bursts[port] if getattr(b, "line", None) is line), None)
        if burst is None:
            if line is self.writing:
                written = line.write_time(port, address)
                if abs(time - written) < margin:
                    raise SystemExit("a bit is flipped as its word is written, whose outcome the case must not rely on")
                if time < written:
                    return
            elif not any(ready is line for ready, _ in self.ready):
                return
            line.flipped[(port, address)] = line.flipped.get((port, address), 0) ^ (1 << position)
            return
        read = burst.start + read_offset(address)
        if abs(time - read) < margin:
            raise SystemExit("a bit is flipped as its word is read, whose outcome the case must not rely on")
        if time > read or burst.kind != "line":
            return
        line.flipped[(port, address)] = line.flipped.get((port, address), 0) ^ (1 << position)
        stored = line.stored(port, line.ecc_inject)
        burst.words = port_words([value for value, _ in stored])
        self.reads = [r for r in self.reads if r[2] is not burst or r[0] != read]
        self.read_causes(burst, stored, [address])

    def chip_reset(self, time):
        self.advance(time)
        self.cut_bursts(time)
        self.fault_writes.append((time, "reset", 0))
        self.reset_registers()
        self.reset_datapath()
        self.standby = "off"
        self.exit_done = 0
        self.port_free = [time] * PORTS

    def finish(self):
        self.advance(float("inf"))


class Case:
    def __init__(self, name, seed=1, skew=(0, 0, 0, 0)):
        self.name = name
        self.rng = random.Random(seed)
        self.skew = list(skew)
        self.lane_words = [[] for _ in range(LANES)]
        self.segments = []
        self.script = []
        self.events = []
        self.now = 0.0
        self.flush_time = 0.0
        self.slot = 0
        self.prefix = [0] * LANES
        self.pending = None
        self.line_count = 0
        self.trial_count = 0
        self.fault_free = False
        self.repeat = 1
        self.fault_checks = []

    # script
    def command(self, op, argument=0, extra=None):
        self.script.append(((op & 0xFF) << 24) | (argument & 0xFFFFFF))
        if extra is not None:
            self.script.append(extra & 0xFFFFFFFF)

    def reset(self, level):
        self.command(OP_RESET, level)
        if level == 0:
            self.events.append((self.now, "chip_reset", None))

    def wait_ref(self, cycles):
        self.command(OP_WAIT_REF, cycles)
        self.now += cycles * REF_CYCLE

    def ppm(self, value):
        self.command(OP_PPM, int(round(value * 10)))

    def jitter(self, ui):
        self.command(OP_JITTER, int(round(ui * 1000)))

    def clock_stop(self, level):
        self.command(OP_CLK_STOP, level)
        if level:
            self.events.append((self.now, "chip_reset", None))

    def expect(self, pin, value):
        self.command(OP_EXPECT, (PINS[pin] << 8) | value)

    def wait_pin(self, pin, value, timeout_ns):
        self.command(OP_WAIT_PIN, (PINS[pin] << 8) | value, int(timeout_ns))

    def guard(self, pin, value=None):
        if value is None:
            self.command(OP_GUARD, PINS[pin] << 8)
        else:
            self.command(OP_GUARD, (1 << 9) | (PINS[pin] << 8) | value)

    def mark(self, number):
        self.command(OP_MARK, number)

    # a bit of a line buffer word inverted in place, at the script's present time
    def flip(self, port, bank, address, position):
        request = (port, bank, address, position)
        self.command(OP_FLIP, (port << 16) | (bank << 15) | (address << 5) | position)
        self.events.append((self.now, "flip", request))

    # fault is also held against the model's own level, which must be reached by the deadline
    def expect_fault(self, value, timeout_ns=None):
        if timeout_ns is None:
            self.expect("fault", value)
            self.fault_checks.append((self.now, self.now, value))
        else:
            self.wait_pin("fault", value, timeout_ns)
            self.fault_checks.append((self.now, self.now + timeout_ns / NS_PER_CORE_CYCLE, value))

    def agree(self, first, second):
        self.command(OP_AGREE, (first << 8) | second)

    def figure(self, start):
        self.command(OP_FIGURE, int(start))

    def idle_check(self):
        self.command(OP_IDLE_CHECK)

    def watchdog(self, microseconds):
        self.command(OP_WATCHDOG, microseconds)

    def test_mode(self, level):
        self.command(OP_TEST_MODE, level)

    # core clock gap, placed against the last rise of fault
    def clock_gap(self, phase, before, cycles):
        self.command(OP_CLOCK_GAP, (cycles << 16) | (before << 8) | (phase % MONITOR_WINDOW))

    # link
    def start_segment(self, flush=True, repeat=1):
        self.repeat = repeat
        if flush:
            self.command(OP_FLUSH)
            self.flush_time = self.now
            self.slot = 0
            self.prefix = list(self.skew)
            prefix = []
            for lane in range(LANES):
                words = []
                remaining = self.skew[lane]
                while remaining > 0:
                    count = min(remaining, SYMBOL_UI)
                    words.append((count, TRAIN & ((1 << count) - 1)))
                    remaining -= count
                prefix.append(words)
            self.pending = prefix
        else:
            self.pending = [[] for _ in range(LANES)]

    def end_segment(self):
        if self.repeat > 1:
            self.pending = [repeat_groups(items, self.repeat) for items in self.pending]
        for lane in range(LANES):
            self.lane_words[lane].extend(self.pending[lane])
        self.segments.append(self.pending)
        self.pending = None
        self.segment_end = self.slot
        self.command(OP_PUSH)

    def emit(self, lanes):
        length = len(lanes[0])
        for lane in range(LANES):
            assert len(lanes[lane]) == length
            self.pending[lane].extend((SYMBOL_UI, word) for word in lanes[lane])
        self.slot += length

    def insert_bits(self, lane, bits):
        self.pending[lane].append((len(bits), word_of(bits)))
        self.prefix[lane] += len(bits)

    def time_of(self, slot, lane=0):
        return self.flush_time + (self.prefix[lane] + SYMBOL_UI * slot) / CORE_UI

    def group_time(self, slot):
        return max(self.time_of(slot, lane) for lane in range(LANES))

    def bits_at(self, slot):
        return (self.prefix[0] + SYMBOL_UI * slot) * self.repeat

    def at(self, slot):
        self.command(OP_AT, self.bits_at(slot))
        self.now = max(self.now, self.time_of(slot))

    def train(self, count):
        self.emit([[TRAIN] * count for _ in range(LANES)])

    def idle(self, count):
        self.emit([[IDLE] * count for _ in range(LANES)])

    def blank(self, count, packets=(), lanes_train=False):
        filler = TRAIN if lanes_train else IDLE
        lane0 = [filler] * count
        placed = []
        for offset, packet in packets:
            assert offset + len(packet.symbols) <= count, "packet does not fit the blanking"
            for i, word in enumerate(packet.symbols):
                assert lane0[offset + i] == filler
                lane0[offset + i] = word
            placed.append((offset, packet))
        base = self.slot
        self.emit([lane0] + [[filler] * count for _ in range(LANES - 1)])
        for offset, packet in placed:
            end = base + offset + len(packet.symbols)
            self.events.append((self.time_of(end), "packet", packet))

    def packet(self, packet, before=2, after=2, lanes_train=False):
        self.blank(before + len(packet.symbols) + after, [(before, packet)], lanes_train)

    def line(self, pixels, number=None, period=572, packets=(), edits=None, lanes=None, complete=True):
        if number is None:
            number = self.line_count
        self.line_count += 1
        line = Line(pixels, number)
        streams = [[sol(number)] + [data(pixels[4 * s + lane]) for s in range(DATA_SYMBOLS)] for lane in range(LANES)]
        if edits:
            edits(streams, line)
        if lanes is not None:
            for lane, stream in lanes.items():
                streams[lane] = stream
        start = self.slot
        self.emit(streams)
        self.events.append((self.group_time(start + 1), "sol", line))
        if complete:
            self.events.append((self.group_time(start + 1 + DATA_SYMBOLS), "written", line))
        self.blank(period - 1 - DATA_SYMBOLS, packets)
        return line

    def abort_line(self):
        self.events.append((self.time_of(self.slot), "abort", None))

    def random_pixels(self):
        return [self.rng.getrandbits(24) for _ in range(LINE_PIXELS)]

    def register(self, writes, **options):
        packet = register_packet(writes, **options)
        self.packet(packet)
        return packet

    # trials
    def check_trial(self, number, mode, port, delay_thirds, check_fault):
        self.command(OP_TRIAL, (int(check_fault) << 17) | (mode << 16) | (port << 8) | number, delay_thirds)

    def sweep(self, first, last):
        self.command(OP_SWEEP, (last << 8) | first)

    def end(self, drain_us=80):
        self.at(self.segment_end - 150)
        self.command(OP_END, drain_us)

    # expectations
    def expected(self):
        results = []
        variants = []
        for policy in ("accepted", "arrival"):
            for latency, config_latency, gap in ((3, 3, 2), (40, 40, 5), (30, 3, 2), (3, 30, 5)):
                variants.append((latency, config_latency, gap, policy))
        for latency, config_latency, gap, policy in variants:
            receiver = Receiver(latency, config_latency, gap, policy)
            for time, kind, item in sorted(self.events, key=lambda e: e[0]):
                if kind == "sol":
                    receiver.sol(time, item)
                elif kind == "written":
                    receiver.written(time, item)
                elif kind == "packet":
                    receiver.packet(time, item)
                elif kind == "chip_reset":
                    receiver.chip_reset(time)
                elif kind == "soft_reset":
                    receiver.soft_reset(time + latency, item)
                elif kind == "abort":
                    receiver.abort(time)
                elif kind == "flip":
                    receiver.flip(time, item)
            receiver.finish()
            timeline = receiver.fault_timeline()
            for start, deadline, value in self.fault_checks:
                if not receiver.fault_reached(start, deadline, value, timeline):
                    raise SystemExit(f"{self.name}: fault is {value} by core cycle {deadline:.0f}, which the model never reaches")
            self.mark_races(receiver)
            results.append(receiver)
        reference = results[0]
        for other in results[1:]:
            for port in range(PORTS):
                a = [b.key() for b in reference.bursts[port]]
                b = [b.key() for b in other.bursts[port]]
                if a != b:
                    swaps = self.swappable_match(reference.bursts[port], other.bursts[port])
                    if not swaps:
                        raise SystemExit(f"{self.name}: port {port} outcome depends on latency or bank policy")
        return reference

    @staticmethod
    def mark_races(receiver):
        for port in range(PORTS):
            bursts = receiver.bursts[port]
            for i, burst in enumerate(bursts):
                if not getattr(getattr(burst, "packet", None), "race", False):
                    continue
                if i > 0 and bursts[i - 1].kind == "line":
                    bursts[i - 1].swappable = True
                elif i + 1 < len(bursts) and bursts[i + 1].kind == "line":
                    burst.swappable = True

    @staticmethod
    def swappable_match(first, second):
        if len(first) != len(second):
            return False
        i = 0
        while i < len(first):
            if first[i].key() == second[i].key():
                i += 1
                continue
            if i + 1 < len(first) and first[i].key() == second[i + 1].key() and first[i + 1].key() == second[i].key():
                if first[i].swappable:
                    i += 2
                    continue
            return False
        return True

    def write(self, folder, receiver=None):
        import os
        if receiver is None:
            receiver = self.expected()
        causes = receiver.causes + [(time, number) for time, number, _ in receiver.reads]
        if self.fault_free and causes:
            raise SystemExit(f"{self.name}: the model sets fault causes {sorted(set(c for _, c in causes))}")
        os.makedirs(folder, exist_ok=True)
        banner = "// generated by model/make_cases.py, do not edit"
        with open(os.path.join(folder, "lanes.hex"), "w") as f:
            f.write(banner + "\n")
            for segment in self.segments:
                for lane in range(LANES):
                    runs = []
                    for item in segment[lane]:
                        if runs and runs[-1][0] == item and runs[-1][1] < 0xFFFF:
                            runs[-1][1] += 1
                        else:
                            runs.append([item, 1])
                    for (count, value), repeat in runs:
                        f.write(f"{repeat:04x}{lane:01x}{count:02x}{value:07x}\n")
                f.write(f"0000f{0xff:02x}{0:07x}\n")
        with open(os.path.join(folder, "script.hex"), "w") as f:
            f.write(banner + "\n")
            for word in self.script:
                f.write(f"{word:08x}\n")
        for port in range(PORTS):
            with open(os.path.join(folder, f"port{port}.hex"), "w") as f:
                f.write(banner + "\n")
                for burst in receiver.bursts[port]:
                    kind = {"config": 0, "line": 1, "partial": 2, "soft_cut": 3}[burst.kind]
                    header = 0x8000 | (kind << 12) | (int(burst.swappable) << 11) | len(burst.words)
                    f.write(f"{header:04x}\n{burst.trial:04x}\n")
                    for word in burst.words:
                        f.write(f"{word:04x}\n")
                f.write("ffff\n")
        return receiver


OP_END = 0x00
OP_RESET = 0x01
OP_WAIT_REF = 0x02
OP_PUSH = 0x03
OP_FLUSH = 0x04
OP_AT = 0x05
OP_PPM = 0x06
OP_JITTER = 0x07
OP_CLK_STOP = 0x08
OP_EXPECT = 0x09
OP_WAIT_PIN = 0x0A
OP_GUARD = 0x0B
OP_TRIAL = 0x0C
OP_SWEEP = 0x0D
OP_FIGURE = 0x0E
OP_MARK = 0x0F
OP_IDLE_CHECK = 0x10
OP_WATCHDOG = 0x11
OP_TEST_MODE = 0x12
OP_CLOCK_GAP = 0x13
OP_FLIP = 0x14
OP_AGREE = 0x15

NS_PER_CORE_CYCLE = 8.333

PINS = {"lock": 0, "fault": 1}


def self_test():
    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)

    # train and idle over their 27 rotations
    expected_train = "1001001001100100111001001110"
    check("".join(map(str, bits_of(TRAIN))) == expected_train, "TRAIN bit pattern")
    check(transitions(TRAIN) == 16, "TRAIN transitions")
    check(rising_positions(TRAIN) == [3, 6, 9, 13, 16, 21, 24], "TRAIN rising pairs")
    for name, word in (("TRAIN", TRAIN), ("IDLE", IDLE)):
        check(transitions(word) >= 8, f"{name} has fewer than 8 transitions")
        for shift in range(1, SYMBOL_UI):
            rotated = rotate(word, shift)
            check(rotated != TRAIN, f"{name} rotation {shift} matches TRAIN")
            clock_ok, parity_ok, payload, k = decode(rotated)
            if clock_ok:
                check(parity_ok, f"{name} rotation {shift} has valid clock bits but bad parity")
                check(k == 1, f"{name} rotation {shift} decodes as data")
                check((payload >> 16) not in CODES, f"{name} rotation {shift} decodes as a known code")

    # crc
    check(crc16_bytes(b"123456789") == 0x29B1, "CRC-16 check value")
    payloads = [0x1E0003, 0x020123, 0x04FFFF]
    message = b"".join(p.to_bytes(3, "big") for p in payloads)
    crc = crc16(payloads)
    check(crc == crc16_bytes(message), "CRC-16 over 24-bit payloads")
    check(crc16_bytes(message + crc.to_bytes(2, "big")) == 0, "CRC-16 residue")

    # sec-ded
    rng = random.Random(7)
    for _ in range(200):
        pixel = rng.getrandbits(24)
        word = secded_encode(pixel)
        check(secded_decode(word) == (pixel, "ok"), "SEC-DED clean word")
        for bit in range(30):
            check(secded_decode(word ^ (1 << bit)) == (pixel, "corrected"), "SEC-DED single error")
        first, second = rng.sample(range(30), 2)
        check(secded_decode(word ^ (1 << first) ^ (1 << second))[1] == "uncorrectable", "SEC-DED double error")
    check(stored_pixel(0x123456, ecc_inject_value(0, 1)) == (0x123455, "uncorrectable"), "ECC_INJ double error sent as read")
    for position in range(30):
        check(stored_pixel(0x123456, ecc_inject_value(position)) == (0x123456, "corrected"), "ECC_INJ single error corrected")
        check(stored_pixel(0x123456, ecc_inject_value(position, position)) == (0x123456, "corrected"), "ECC_INJ bit named twice")
    check(stored_pixel(0x123456, ecc_inject_value(30, 31)) == (0x123456, "ok"), "ECC_INJ position above 29")
    check(stored_pixel(0x123456, ecc_inject_value(26, 27))[1] == "uncorrectable", "ECC_INJ check bit pair")

    check(stored_pixel(0x123456, 0, 1 << 26) == (0x123456, "corrected"), "flipped check bit corrected")
    check(stored_pixel(0x123456, ecc_inject_value(3), 1 << 27)[1] == "uncorrectable", "injected and flipped bit")
    check(stored_pixel(0x123456, 0, 3 << 30) == (0x123456, "ok"), "bits 31:30 not read")

    # cause 9: enable reset to 0, sticky, set wins over clear, kept through a port-domain reset
    receiver = Receiver(3, 3, 2, "accepted")
    receiver.cause(10, CAUSE_CORRECTABLE)
    check(receiver.fault_level(20) == 0, "cause 9 masked by the enable's reset value")
    receiver.register_write(30, REG_FAULT_EN, FAULT_EN_RESET)
    check(receiver.fault_level(30) == 0, "cause 9 masked by a release 1.1 enable")
    receiver.register_write(40, REG_FAULT_EN, 1 << CAUSE_CORRECTABLE)
    check(receiver.fault_level(40) == 1, "cause 9 held until enabled")
    receiver.register_write(50, REG_FAULT_CLR, ALL_CAUSES)
    receiver.soft_reset(60, RST_PORT)
    check(receiver.fault_level(70) == 1, "cause 9 kept by a release 1.1 clear and a port-domain reset")
    receiver.cause(80, CAUSE_CORRECTABLE)
    receiver.register_write(80, REG_FAULT_CLR, 1 << CAUSE_CORRECTABLE)
    check(receiver.fault_level(80) == 1, "cause 9 set and cleared in one cycle")
    receiver.register_write(90, REG_FAULT_CLR, 1 << CAUSE_CORRECTABLE)
    check(receiver.fault_level(90) == 0, "cause 9 cleared")
    receiver.cause(100, CAUSE_CORRECTABLE)
    receiver.chip_reset(110)
    check(receiver.fault_level(110) == 0, "cause 9 and its enable reset by rst_n")

    # port packing
    segment = [rng.getrandbits(24) for _ in range(SEGMENT_PIXELS)]
    words = port_words(segment)
    check(len(words) == LINE_WORDS, "line burst length")
    check(unpack_words(words) == segment, "port packing round trip")
    check(words[0] == segment[0] & 0x3FF and words[2] == ((segment[0] >> 20) | (segment[1] << 4)) & 0x3FF, "word order")

    # symbols and packets
    check(decode(data(0x00FF00))[:2] == (True, True), "data symbol legal")
    check(ones(data(0x00FF00)) % 2 == 1, "legal symbol has an odd number of ones")
    packet = register_packet([(REG_TRIM, 0x123)])
    check(len(packet.symbols) == 3 and decode(packet.symbols[0])[3] == 1, "register packet layout")

    for message in failures:
        print("FAIL", message)
    print("self-test", "failed" if failures else "passed", f"({len(failures)} failures)")
    return not failures


if __name__ == "__main__":
    sys.exit(0 if self_test() else 1)
