#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rumba_model import *  # noqa: E402,F403

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

TRAINING = 600
MAX_SKEW = (0, 45, 101, 168)
PERIODS = [572, 571, 572, 571, 571]


def power_up(case, ppm=0.0, jitter=0.0, watchdog_us=1000):
    case.watchdog(watchdog_us)
    case.ppm(ppm)
    case.jitter(jitter)
    settle(case)
    case.reset(0)
    case.start_segment()
    case.train(TRAINING)


# Registers behind write-opened clock gates see no clock edge while rst_n is low, so they
# take their reset values only from a falling rst_n. The core runs first to give them one.
def settle(case):
    case.command(OP_RESET, 1)
    case.wait_ref(200)


def release(case, guard=True):
    case.end_segment()
    case.wait_ref(10)
    case.reset(1)
    case.at(TRAINING - 40)
    case.expect("lock", 1)
    case.expect("fault", 0)
    if guard:
        case.guard("lock", 1)
        case.guard("fault", 0)


# Lanes 1 to 3 leave reset 256 cycles after the exit write and then need 8 TRAIN symbols, so
# lock is held low for 2 us from a point just after the write.
def exit_settles(case):
    case.wait_pin("lock", 0, 1000)
    case.guard("lock", 0)
    case.wait_ref(60)
    case.guard("lock")
    case.wait_pin("lock", 1, symbols_ns(420))


def random_words(case, count):
    return [case.rng.getrandbits(10) for _ in range(count)]


def flat(colour):
    return [colour] * LINE_PIXELS


def workload():
    case = Case("workload", seed=11, skew=MAX_SKEW)
    case.fault_free = True
    power_up(case, ppm=100.0, jitter=0.08)

    # configuration before the first line
    case.register([(REG_FAULT_EN, ALL_CAUSES), (REG_TRIM, 0x5A5)])
    for port in range(PORTS):
        case.packet(downstream_packet(port, random_words(case, 4 + 4 * port)))
    case.idle(30)

    # eleven lines at the line rate with a full packet to port 2 in every blanking,
    # so that the ten strobe periods hold the 571/572 pattern twice
    first = case.slot
    for number in range(11):
        packets = [(8, downstream_packet(2, random_words(case, 16)))]
        if number == 5:
            packets.append((40, register_packet([(REG_TRIM, 0x0F3), (REG_FAULT_CLR, 0)])))
        case.line(case.random_pixels(), number, PERIODS[number % 5], packets)
    last = case.slot
    case.idle(700)

    release(case)
    case.at(first)
    case.figure(1)
    case.at(last + 560)
    case.figure(0)
    case.end()
    return case


NS_PER_CYCLE = 8.333
SETTLE_NS = 2000
NS_PER_SYMBOL = SYMBOL_UI / CORE_UI * NS_PER_CYCLE


def symbols_ns(count):
    return int(count * NS_PER_SYMBOL)


def pattern_pixels(words):
    pixels = []
    for port in range(PORTS):
        pixels.extend(unpack_words(words))
    return pixels


# an SOL and an IDLE close a line left open by a lost lane, whether or not the SOL starts one
def dummy_line(case):
    case.emit([[sol(0xFFFF), IDLE] for _ in range(LANES)])
    case.idle(8)


def framing():
    case = Case("framing", seed=2)
    case.watchdog(800)
    settle(case)
    green = 0x00FF00
    runs = 330
    for round_number in range(7):
        # each lane starts at seven neighbouring offsets, and the 28 are all different
        case.skew = [round_number + 7 * lane for lane in range(LANES)]
        case.mark(round_number)
        case.reset(0)
        case.start_segment()

        # runs of seven TRAIN symbols on one lane are one too few to frame it
        lanes = [[TRAIN] * runs for _ in range(LANES)]
        lanes[round_number % LANES] = (([TRAIN] * 7 + [IDLE]) * runs)[:runs]
        case.emit(lanes)
        case.train(TRAINING)
        pixels = flat(green)
        pixels[-4:] = [round_number] * 4
        line_slot = case.slot
        case.line(pixels, round_number)
        last_round = round_number == 6
        if last_round:
            case.register([(REG_FAULT_EN, 1 << CAUSE_FRAMING), (REG_FAULT_CLR, ALL_CAUSES)])

            # three broken clock bits in a row keep the frame
            def three_broken(streams, line):
                for s in range(200, 203):
                    streams[1][1 + s] = break_clock(streams[1][1 + s])
                line.symbol_error = True
            held_slot = case.slot
            case.line(flat(green), 7, edits=three_broken)

            # four lose it in mid-line, and the line is lost
            def four_broken(streams, line):
                for s in range(240, 244):
                    streams[1][1 + s] = break_clock(streams[1][1 + s])
            lost_slot = case.slot
            case.line(flat(green), 8, edits=four_broken, complete=False)
            case.abort_line()
            lanes = [[TRAIN] * 80 for _ in range(LANES)]
            lanes[1] = ([TRAIN] * 7 + [IDLE]) * 10
            case.emit(lanes)
            retrain_slot = case.slot
            case.train(500)
            dummy_line(case)
            case.register([(REG_FAULT_CLR, ALL_CAUSES)])
            case.idle(10)
            recovered_slot = case.slot
            case.line(flat(green), 9)
        case.idle(600)
        case.end_segment()
        case.wait_ref(10)
        case.reset(1)
        case.guard("lock", 0)
        case.at(runs)
        case.guard("lock")
        case.at(runs + TRAINING - 40)
        case.expect("lock", 1)
        case.wait_pin("fault", 0, SETTLE_NS)
        case.guard("lock", 1)
        if last_round:
            case.at(held_slot)
            case.guard("fault", 0)
            case.at(lost_slot + 200)
            case.guard("fault")
            case.guard("lock")
            case.wait_pin("fault", 1, symbols_ns(100) + SETTLE_NS)
            case.expect("lock", 0)
            case.guard("lock", 0)
            case.at(retrain_slot)
            case.guard("lock")
            case.wait_pin("lock", 1, symbols_ns(420))
            case.at(recovered_slot)
            case.wait_pin("fault", 0, SETTLE_NS)
            case.guard("fault", 0)
            case.guard("lock", 1)
            case.at(recovered_slot + 1100)
        else:
            case.at(line_slot + 1100)
        case.guard("lock")
        case.guard("fault")
    case.end()
    return case


def registers():
    case = Case("registers", seed=3, skew=(0, 30, 60, 90))
    power_up(case, ppm=-60.0, jitter=0.05)
    case.idle(20)
    case.line(case.random_pixels(), 0)

    # writes that try to reset and disable lane 0 have no effect
    case.register([(REG_SOFT_RST, 0xFFC0), (REG_LANE_EN, 0x000E)])
    case.line(case.random_pixels(), 1, packets=[(30, register_packet([(REG_ECC_INJ, ecc_inject_value(13, 27))]))])
    ecc_slot = case.slot
    case.line(case.random_pixels(), 2, packets=[(30, register_packet([(REG_ECC_INJ, 0)]))])
    clear_slot = case.slot
    case.line(case.random_pixels(), 3, packets=[(30, register_packet([(REG_FAULT_EN, 1 << CAUSE_OVERRUN), (REG_FAULT_CLR, ALL_CAUSES)]))])

    # a bad crc and then an overrun with no write between
    crc_slot = case.slot
    case.line(case.random_pixels(), 4, packets=[(30, register_packet([(REG_TRIM, 0x777)], crc_error=True))])
    case.line(case.random_pixels(), 5, period=481)
    case.line(case.random_pixels(), 6, period=481)
    overrun_slot = case.slot
    case.line(case.random_pixels(), 7)
    case.line(case.random_pixels(), 8)
    # each cause seen alone through FAULT_EN, each step long enough to settle at the pin
    steps = []
    for writes, level in (([(REG_FAULT_EN, 0)], 0), ([(REG_FAULT_EN, 1 << CAUSE_CRC)], 1),
                          ([(REG_FAULT_CLR, 1 << CAUSE_CRC)], 0), ([(REG_FAULT_EN, 1 << CAUSE_OVERRUN)], 1),
                          ([(REG_FAULT_CLR, 1 << CAUSE_OVERRUN)], 0)):
        case.register(writes)
        steps.append((case.slot, level))
        case.idle(80)

    # a write to an address outside the map drops only that write
    case.register([(REG_FAULT_EN, 1 << CAUSE_CFG_DROP), (0x07, 0x0001), (REG_ECC_INJ, ecc_inject_value(2))])
    drop_slot = case.slot
    case.idle(20)
    case.line(case.random_pixels(), 9)
    case.idle(700)

    release(case, guard=False)
    case.guard("lock", 1)
    case.guard("fault", 0)
    case.at(ecc_slot + 470)
    case.guard("fault")
    case.wait_pin("fault", 1, symbols_ns(300) + SETTLE_NS)
    case.at(clear_slot + 572 + 20)
    case.wait_pin("fault", 0, SETTLE_NS)
    case.guard("fault", 0)
    case.at(overrun_slot - 5)
    case.guard("fault")
    case.wait_pin("fault", 1, symbols_ns(20) + SETTLE_NS)
    for slot, level in steps:
        case.at(slot)
        case.wait_pin("fault", level, SETTLE_NS)
    case.at(drop_slot + 3)
    case.wait_pin("fault", 1, SETTLE_NS)
    case.end()
    return case


def queue():
    case = Case("queue", seed=4, skew=(0, 168, 84, 20))
    power_up(case, ppm=40.0, jitter=0.05)

    # configuration before the first line, one packet a port
    case.register([(REG_FAULT_EN, 1 << CAUSE_CFG_DROP), (REG_TRIM, 0x321)])
    for port in range(PORTS):
        case.packet(downstream_packet(port, random_words(case, 16)))
    case.idle(40)

    # a packet for a queue that still holds words is dropped whole
    full_slot = case.slot
    case.line(case.random_pixels(), 0, packets=[
        (5, downstream_packet(1, random_words(case, 16))),
        (30, downstream_packet(1, random_words(case, 4))),
        (50, downstream_packet(3, random_words(case, 7)))])
    full_clear_slot = case.slot
    case.line(case.random_pixels(), 1, packets=[(5, register_packet([(REG_FAULT_CLR, ALL_CAUSES)]))])

    # a packet to every port in one blanking
    case.line(case.random_pixels(), 2, packets=[(4 + 20 * port, downstream_packet(port, random_words(case, 16))) for port in range(PORTS)])

    # packets that are dropped whole: five writes, reserved header bits, cut off
    five_slot = case.slot
    case.line(case.random_pixels(), 3, packets=[
        (5, register_packet([(REG_TRIM, 1), (REG_TRIM, 2), (REG_TRIM, 3), (REG_TRIM, 4), (REG_ECC_INJ, ecc_inject_value(4, 5))]))])
    case.register([(REG_FAULT_CLR, ALL_CAUSES)])
    reserved_slot = case.slot
    case.packet(downstream_packet(0, random_words(case, 3), header_extra=1 << 14))
    case.register([(REG_FAULT_CLR, ALL_CAUSES)])
    cut_slot = case.slot
    case.packet(downstream_packet(2, random_words(case, 5), cut=True))
    case.register([(REG_FAULT_CLR, ALL_CAUSES)])
    end_slot = case.slot
    case.line(case.random_pixels(), 4)
    case.idle(700)

    release(case, guard=False)
    case.guard("lock", 1)
    case.guard("fault", 0)
    case.at(full_slot + 481 + 30)
    case.guard("fault")
    case.wait_pin("fault", 1, symbols_ns(30) + SETTLE_NS)
    case.at(full_clear_slot + 481 + 12)
    case.wait_pin("fault", 0, SETTLE_NS)
    case.guard("fault", 0)
    case.at(five_slot + 481 + 5)
    case.guard("fault")
    case.wait_pin("fault", 1, symbols_ns(20) + SETTLE_NS)
    case.at(reserved_slot)
    case.wait_pin("fault", 0, SETTLE_NS)
    case.wait_pin("fault", 1, symbols_ns(20) + SETTLE_NS)
    case.at(cut_slot)
    case.wait_pin("fault", 0, SETTLE_NS)
    case.wait_pin("fault", 1, symbols_ns(20) + SETTLE_NS)
    case.at(end_slot)
    case.wait_pin("fault", 0, SETTLE_NS)
    case.guard("fault", 0)
    case.end()
    return case


# In test mode ref_clk drives the core, so every lane group is sent four times over. The run
# must keep ppm and jitter at 0 from its start, so that each copy fills exactly one clk_out
# cycle and the copy that the core samples never reaches into the next group.
def test_mode_packets(case):
    case.at(case.segment_end - 10)
    case.guard("lock")
    case.guard("fault")
    case.reset(0)
    case.test_mode(1)
    case.wait_ref(4)
    case.guard("lock", 0)
    case.guard("fault", 0)
    case.start_segment(repeat=4)
    case.train(420)
    case.register([(REG_TRIM, 0x2C4)])
    for port in (3, 1):
        words = [0x200 | case.rng.getrandbits(9) for _ in range(5 + 3 * port)]
        case.packet(downstream_packet(port, words))
    case.idle(300)
    case.end_segment()
    case.wait_ref(10)
    case.reset(1)


def port_timing():
    case = Case("port_timing", seed=5, skew=(0, 10, 20, 30))
    case.fault_free = True
    power_up(case, ppm=0.0, jitter=0.0)
    case.register([(REG_FAULT_EN, ALL_CAUSES)])

    # every burst length, on every port
    for length in range(1, 17):
        case.packet(downstream_packet(length % PORTS, [0x3FF if i % 2 else 0x000 for i in range(length)]), before=1, after=1)
    case.idle(20)

    # every data pin toggles on every word
    toggling = pattern_pixels([0x3FF if i % 2 else 0x000 for i in range(LINE_WORDS)])
    checker = pattern_pixels([0x2AA if i % 2 else 0x155 for i in range(LINE_WORDS)])
    case.line(toggling, 0, packets=[(5, downstream_packet(3, [0x3FF, 0x000] * 8))])
    case.line(checker, 1, packets=[(5, downstream_packet(0, [0x155, 0x2AA] * 8))])
    case.line(case.random_pixels(), 2)

    # a line start that is pending when the burst could go goes first
    case.line(case.random_pixels(), 3, period=490, packets=[(5, downstream_packet(2, random_words(case, 2)))])
    case.line(case.random_pixels(), 4)
    case.idle(700)

    release(case)

    # test mode: lock stays low, and packets are taken and sent on rising edges of ref_clk
    test_mode_packets(case)
    case.end()
    return case


def standby():
    case = Case("standby", seed=6, skew=MAX_SKEW)
    power_up(case, ppm=50.0, jitter=0.05, watchdog_us=1200)
    case.register([(REG_FAULT_EN, ALL_CAUSES)])
    case.idle(20)

    # standby cleared while the entry still waits for a line: back at once
    case.line(case.random_pixels(), 20, packets=[(10, register_packet([(REG_MODE, 1)])), (40, register_packet([(REG_MODE, 0)]))])
    case.line(case.random_pixels(), 21)

    # standby written in blanking while the link carries lines
    case.line(case.random_pixels(), 0)
    enter_slot = case.slot
    case.line(case.random_pixels(), 1, packets=[(10, register_packet([(REG_MODE, 1)]))])
    case.line(case.random_pixels(), 2)
    case.line(case.random_pixels(), 3)
    case.train(1000)
    standby_slot = case.slot
    case.packet(register_packet([(REG_MODE, 0)]), lanes_train=True)
    exit_slot = case.slot
    case.train(600)
    case.line(case.random_pixels(), 4)
    case.line(case.random_pixels(), 5)

    # standby entry while a lane loss keeps a line from finishing
    case.register([(REG_FAULT_EN, 1 << CAUSE_CDR_LOCK)])

    def lane_loss(streams, line):
        for s in range(200, DATA_SYMBOLS):
            streams[2][1 + s] = 0
    loss_slot = case.slot
    case.line(case.random_pixels(), 6, edits=lane_loss, complete=False)
    entry_slot = case.slot
    case.emit([[IDLE] * 10, [IDLE] * 10, [0] * 10, [IDLE] * 10])
    mode_packet = register_packet([(REG_MODE, 1)])
    case.emit([mode_packet.symbols + [IDLE] * 4, [IDLE] * (len(mode_packet.symbols) + 4),
               [0] * (len(mode_packet.symbols) + 4), [IDLE] * (len(mode_packet.symbols) + 4)])
    case.events.append((case.time_of(entry_slot + 10 + len(mode_packet.symbols)), "packet", mode_packet))
    pixels = case.random_pixels()
    dead = [[sol(7)] + [data(pixels[4 * s + lane]) for s in range(DATA_SYMBOLS)] + [IDLE] * 91 for lane in range(LANES)]
    dead[2] = [0] * len(dead[0])
    case.emit(dead)
    case.emit(dead)
    case.emit([[TRAIN] * 600, [TRAIN] * 600, [0] * 600, [TRAIN] * 600])
    case.packet(register_packet([(REG_MODE, 0), (REG_FAULT_CLR, ALL_CAUSES)]), lanes_train=True)
    second_exit_slot = case.slot
    case.train(600)
    case.register([(REG_FAULT_CLR, ALL_CAUSES), (REG_FAULT_EN, ALL_CAUSES)])
    final_slot = case.slot
    case.line(case.random_pixels(), 8)
    case.idle(700)

    release(case)
    case.at(enter_slot + 572)
    case.guard("lock")
    case.at(enter_slot + 10 + 1250)
    case.expect("lock", 1)
    case.guard("lock", 1)
    case.idle_check()
    case.at(standby_slot)
    case.idle_check()
    case.at(exit_slot)
    case.guard("lock")
    exit_settles(case)
    case.guard("lock", 1)
    case.at(loss_slot + 195)
    case.guard("lock")
    case.guard("fault")
    case.wait_pin("lock", 0, symbols_ns(20))
    case.wait_pin("fault", 1, SETTLE_NS)
    case.at(entry_slot + 10 + len(mode_packet.symbols))
    case.wait_pin("lock", 1, int((STANDBY_BOUND + 600) * NS_PER_CYCLE))
    case.at(second_exit_slot)
    exit_settles(case)
    case.at(final_slot)
    case.wait_pin("fault", 0, SETTLE_NS)
    case.guard("fault", 0)
    case.guard("lock", 1)
    case.end()
    return case


def clock_loss():
    case = Case("clock_loss", seed=7, skew=(0, 50, 100, 150))
    case.watchdog(1000)
    case.ppm(20.0)
    case.jitter(0.05)
    settle(case)

    # reset released with no clock, which starts late
    case.clock_stop(1)
    case.reset(0)
    case.start_segment()
    case.train(TRAINING + 120)
    case.register([(REG_FAULT_EN, ALL_CAUSES)])
    case.idle(20)
    case.line(case.random_pixels(), 0)
    case.line(case.random_pixels(), 1)
    stop_slot = case.slot + 240
    case.line(case.random_pixels(), 2)
    case.idle(400)
    case.end_segment()
    case.wait_ref(10)
    case.reset(1)
    case.wait_ref(100)
    case.idle_check()
    case.expect("lock", 0)
    case.clock_stop(0)
    case.wait_ref(115)
    case.expect("lock", 0)
    case.at(TRAINING + 80)
    case.expect("lock", 1)
    case.wait_pin("fault", 0, SETTLE_NS)
    case.guard("lock", 1)
    case.guard("fault", 0)

    # clock stopped in mid-line
    case.at(stop_slot)
    case.guard("lock")
    case.guard("fault")
    case.clock_stop(1)
    case.wait_pin("fault", 1, 2500)
    case.wait_pin("lock", 0, 500)
    case.wait_ref(2)
    case.idle_check()
    case.wait_ref(150)
    case.idle_check()
    case.wait_pin("fault", 1, SETTLE_NS)
    case.clock_stop(0)
    case.start_segment()
    case.train(TRAINING)
    case.register([(REG_FAULT_CLR, ALL_CAUSES)])
    clear_slot = case.slot
    case.idle(100)
    case.line(case.random_pixels(), 3)
    case.line(case.random_pixels(), 4)
    case.idle(700)
    case.end_segment()
    case.guard("fault", 1)
    case.at(TRAINING - 40)
    case.expect("lock", 1)
    case.guard("lock", 1)
    case.at(clear_slot - 2)
    case.guard("fault")
    case.at(clear_slot + 3)
    case.wait_pin("fault", 0, SETTLE_NS)
    case.guard("fault", 0)

    # A gap of 14 core cycles drops exactly 3 symbols, so the lanes stay framed. With 6 of the
    # cycles ahead of a count edge, each window loses at most 8 and the clock stays good.
    case.clock_gap(-MONITOR_PIN_DELAY, 6, 14)
    case.end()
    return case


def standby_config():
    case = Case("standby_config", seed=8, skew=(0, 20, 40, 60))
    power_up(case, ppm=-30.0, jitter=0.05)
    case.register([(REG_FAULT_EN, 1 << CAUSE_CFG_DROP)])
    case.idle(20)

    # a downstream packet while entering standby
    entry_slot = case.slot
    case.line(case.random_pixels(), 0, packets=[(10, register_packet([(REG_MODE, 1)])),
                                                  (20, downstream_packet(1, random_words(case, 6)))])
    # entry ends with line 0's load strobe, long before the exit below
    case.train(700)
    case.packet(register_packet([(REG_FAULT_CLR, ALL_CAUSES)]), lanes_train=True)
    clear_slot = case.slot
    case.train(200)

    # and one in standby, with a register write and a port reset taken meanwhile
    standby_slot = case.slot
    case.packet(downstream_packet(2, random_words(case, 4)), lanes_train=True)
    case.train(20)
    case.packet(register_packet([(REG_ECC_INJ, ecc_inject_value(8, 24)), (REG_SOFT_RST, RST_PORT)]), lanes_train=True)
    case.train(100)
    case.packet(register_packet([(REG_FAULT_CLR, ALL_CAUSES)]), lanes_train=True)
    second_clear_slot = case.slot
    case.train(100)
    case.packet(register_packet([(REG_MODE, 0)]), lanes_train=True)
    exit_slot = case.slot
    case.train(600)
    case.line(case.random_pixels(), 1, packets=[(10, register_packet([(REG_ECC_INJ, 0)]))])
    case.line(case.random_pixels(), 2)
    case.idle(700)

    release(case, guard=False)
    case.guard("lock", 1)
    case.guard("fault", 0)
    case.at(entry_slot + 481 + 10)
    case.guard("fault")
    case.wait_pin("fault", 1, symbols_ns(20) + SETTLE_NS)
    case.at(clear_slot + 2)
    case.wait_pin("fault", 0, SETTLE_NS)
    case.at(standby_slot)
    case.idle_check()
    case.wait_pin("fault", 1, symbols_ns(20) + SETTLE_NS)
    case.at(second_clear_slot + 2)
    case.wait_pin("fault", 0, SETTLE_NS)
    case.guard("fault", 0)
    case.at(exit_slot)
    case.guard("lock")
    exit_settles(case)
    case.guard("lock", 1)
    case.end()
    return case


def resets():
    case = Case("resets", seed=9, skew=(0, 168, 168, 168))
    power_up(case, ppm=30.0, jitter=0.05, watchdog_us=1500)
    case.register([(REG_FAULT_EN, ALL_CAUSES)])
    case.idle(20)
    after_lane0 = 481 - 1

    # clock monitor: no effect
    case.line(case.random_pixels(), 0, packets=[(20, register_packet([(REG_SOFT_RST, RST_MONITOR)]))])
    case.line(case.random_pixels(), 1)

    # port domain while the ports send, with words queued
    port_slot = case.slot
    case.line(case.random_pixels(), 2, packets=[(20, downstream_packet(3, random_words(case, 9))),
                                                 (40, register_packet([(REG_SOFT_RST, RST_PORT)]))])
    case.line(case.random_pixels(), 3)

    # pixel path while lanes 1 to 3 still carry the end of the line; ECC_INJ keeps
    # its value through the reset, so the next line is sent with two bits inverted
    case.register([(REG_FAULT_EN, ALL_CAUSES & ~(1 << CAUSE_ECC)), (REG_ECC_INJ, ecc_inject_value(0, 1))])
    pixel_slot = case.slot
    case.line(case.random_pixels(), 4, packets=[(0, register_packet([(REG_SOFT_RST, RST_PIXEL)]))])

    # a second pixel-path reset once line 5 is written, so that line 6 arrives while line 5 is
    # still sent and must take the other bank
    case.line(case.random_pixels(), 5, period=520,
              packets=[(14, register_packet([(REG_ECC_INJ, 0), (REG_SOFT_RST, RST_PIXEL)]))])
    case.line(case.random_pixels(), 6)
    case.register([(REG_FAULT_CLR, ALL_CAUSES), (REG_FAULT_EN, ALL_CAUSES)])

    # each lane alone, losing the line in flight
    lane_slots = []
    for lane in (1, 2, 3):
        lane_start = case.slot
        case.line(case.random_pixels(), 6 + lane, packets=[(0, register_packet([(REG_FAULT_EN, 1 << CAUSE_DESKEW), (REG_SOFT_RST, 1 << (lane - 1))]))])
        case.abort_line()
        case.train(480)
        dummy_line(case)
        case.register([(REG_FAULT_CLR, ALL_CAUSES), (REG_FAULT_EN, ALL_CAUSES)])
        lane_slots.append((lane_start, case.slot))
        case.idle(10)
        case.line(case.random_pixels(), 20 + lane)

    # rst_n in mid-line, after registers that it must restore
    case.register([(REG_FAULT_EN, 0), (REG_ECC_INJ, ecc_inject_value(17, 28))])
    case.idle(10)
    case.line(case.random_pixels(), 30)
    reset_slot = case.slot + 300
    case.line(case.random_pixels(), 31)
    case.train(TRAINING)
    case.register([(REG_TRIM, 0x111)], crc_error=True)
    crc_slot = case.slot
    case.register([(REG_FAULT_CLR, ALL_CAUSES)])
    clear_slot = case.slot
    case.idle(10)
    case.line(case.random_pixels(), 32)

    # port domain while line 40 is still sent and lanes 1 to 3 still carry line 41, which then
    # waits for the reset, and the same with the write a cycle later
    case.line(case.random_pixels(), 40, period=485)
    case.line(case.random_pixels(), 41, period=485, packets=[(0, register_packet([(REG_SOFT_RST, RST_PORT)]))])
    case.line(case.random_pixels(), 42, packets=[(0, register_packet([(REG_TRIM, 0), (REG_SOFT_RST, RST_PORT)]))])
    case.idle(700)

    release(case)
    case.at(port_slot + 481 + 60)
    case.idle_check()
    for lane_start, cleared in lane_slots:
        case.at(lane_start + 481)
        case.guard("lock")
        case.guard("fault")
        case.wait_pin("lock", 0, symbols_ns(10))
        case.wait_pin("fault", 1, symbols_ns(20) + SETTLE_NS)
        case.wait_pin("lock", 1, symbols_ns(420))
        case.at(cleared + 2)
        case.wait_pin("fault", 0, SETTLE_NS)
        case.guard("fault", 0)
        case.guard("lock", 1)
    case.at(reset_slot)
    case.guard("lock")
    case.reset(0)
    case.wait_ref(1)
    case.idle_check()
    case.expect("lock", 0)
    case.expect("fault", 0)
    case.wait_ref(20)
    case.reset(1)
    case.wait_pin("lock", 1, symbols_ns(800))
    case.guard("lock", 1)
    case.at(crc_slot - 6)
    case.guard("fault")
    case.at(crc_slot + 2)
    case.wait_pin("fault", 1, SETTLE_NS)
    case.at(clear_slot + 2)
    case.wait_pin("fault", 0, SETTLE_NS)
    case.guard("fault", 0)
    case.end()
    return case


def sweeps():
    case = Case("sweeps", seed=10)
    power_up(case, ppm=0.0, jitter=0.0)
    case.register([(REG_FAULT_EN, 1 << CAUSE_CFG_DROP)])
    case.idle(20)
    checks = []

    # port domain reset, then a downstream packet a few cycles from its end
    first = case.trial_count + 1
    for gap in range(5):
        for slot in range(4):
            for phase in range(3):
                case.register([(REG_FAULT_CLR, ALL_CAUSES)])
                case.idle(1 + (phase - case.slot) % 3)
                writes = [(REG_TRIM, 0)] * 4
                writes[slot] = (REG_SOFT_RST, RST_PORT)
                case.emit([register_packet(writes).symbols] + [[IDLE] * 6 for _ in range(3)])
                case.events.append((case.time_of(case.slot), "soft_reset", RST_PORT))
                case.idle(gap)
                packet = downstream_packet(1, [case.rng.getrandbits(10)])
                case.trial_count += 1
                packet.trial = case.trial_count
                case.packet(packet, before=0, after=0)
                case.idle(16)
                checks.append((case.slot - 6, 0, 1, (gap + 3) * 14 - 3 * slot, True))
    port_sweep = (first, case.trial_count)

    # pixel path reset, then a line start, ended early at once
    case.register([(REG_FAULT_EN, 1 << CAUSE_SYMBOL), (REG_FAULT_CLR, ALL_CAUSES)])
    first = case.trial_count + 1
    for gap in range(7):
        for slot in range(4):
            for phase in range(3):
                case.register([(REG_FAULT_CLR, ALL_CAUSES)])
                case.idle(1 + (phase - case.slot) % 3)
                writes = [(REG_TRIM, 0)] * 4
                writes[slot] = (REG_SOFT_RST, RST_PIXEL)
                case.emit([register_packet(writes).symbols] + [[IDLE] * 6 for _ in range(3)])
                case.idle(gap)
                case.emit([[sol(0x100 + case.trial_count), data(0x123456), data(0x654321), IDLE] for _ in range(LANES)])
                case.trial_count += 1
                case.idle(14)
                checks.append((case.slot - 6, 1, 0, (gap + 1) * 14 - 3 * slot, False))
    pixel_sweep = (first, case.trial_count)

    # normal operation after the sweeps
    case.register([(REG_FAULT_EN, ALL_CAUSES), (REG_FAULT_CLR, ALL_CAUSES)])
    case.idle(10)
    normal_slot = case.slot
    case.line(case.random_pixels(), 1, packets=[(10, downstream_packet(1, random_words(case, 16)))])
    case.idle(700)

    release(case, guard=False)
    case.guard("lock", 1)
    for number, (slot, mode, port, delay, check_fault) in enumerate(checks, start=1):
        case.at(slot)
        case.check_trial(number, mode, port, delay, check_fault)
    case.sweep(*port_sweep)
    case.sweep(*pixel_sweep)
    case.at(normal_slot)
    case.wait_pin("fault", 0, SETTLE_NS)
    case.guard("fault", 0)
    case.end()
    return case


# lines of the memory error tests, short enough to save time and long enough for a full read
ECC_PERIOD = 520


def errors():
    case = Case("errors", seed=12, skew=(0, 70, 140, 35))
    power_up(case, ppm=-80.0, jitter=0.08, watchdog_us=1500)
    case.register([(REG_FAULT_EN, 1 << CAUSE_SYMBOL)])
    case.idle(20)

    # parity and clock bit errors in pixels, which are still written
    def bad_bits(streams, line):
        streams[1][1 + 100] = break_parity(streams[1][1 + 100])
        streams[3][1 + 333] = break_clock(streams[3][1 + 333])
        line.symbol_error = True
    symbol_slot = case.slot
    case.line(case.random_pixels(), 0, edits=bad_bits)
    case.register([(REG_FAULT_CLR, ALL_CAUSES)])
    clear1 = case.slot

    # a control symbol in mid-line ends it early
    def early(streams, line):
        streams[2][1 + 300] = IDLE
        line.early_end = True
    early_slot = case.slot
    case.line(case.random_pixels(), 1, edits=early)
    case.register([(REG_FAULT_CLR, ALL_CAUSES), (REG_FAULT_EN, 1 << CAUSE_DESKEW)])
    clear2 = case.slot

    # disagreeing line numbers start nothing
    sol_slot = case.slot
    pixels = case.random_pixels()
    streams = [[sol(5 if lane != 3 else 6)] + [data(pixels[4 * s + lane]) for s in range(DATA_SYMBOLS)] + [IDLE] * 91 for lane in range(LANES)]
    case.emit(streams)
    case.register([(REG_FAULT_CLR, ALL_CAUSES), (REG_FAULT_EN, 1 << CAUSE_CRC)])
    clear3 = case.slot
    case.line(case.random_pixels(), 3)

    # crc error: the packet is dropped whole
    crc_slot = case.slot
    case.register([(REG_ECC_INJ, ecc_inject_value(0, 1))], crc_error=True)
    case.line(case.random_pixels(), 4)

    # a single error at every stored bit is corrected without a fault, the two fields taking turns
    singles = [ecc_inject_value(p) if p % 2 == 0 else ecc_inject_value(None, p) for p in range(30)]
    case.register([(REG_FAULT_CLR, ALL_CAUSES), (REG_FAULT_EN, ALL_CAUSES), (REG_ECC_INJ, singles[0])])
    clear4 = case.slot
    doubles = [(1, 0), (27, 26), (29, 22), (7, 25), (12, 18)]
    settings = singles[1:] + [ecc_inject_value(*doubles[0])]
    for number, setting in enumerate(settings):
        case.line(case.random_pixels(), 40 + number, period=ECC_PERIOD,
                  packets=[(12, register_packet([(REG_ECC_INJ, setting)]))])

    # double errors are sent as read with a fault, each followed by a line that clears it and
    # names no bit, one bit twice, or one bit above 29
    between = [ecc_inject_value(30, 31), ecc_inject_value(9, 9), ecc_inject_value(31, 14), ecc_inject_value(None, 30), 0]
    double_slots = []
    for number in range(len(doubles)):
        start = case.slot
        case.line(case.random_pixels(), 80 + number, period=ECC_PERIOD,
                  packets=[(12, register_packet([(REG_ECC_INJ, between[number])]))])
        following = ecc_inject_value(*doubles[number + 1]) if number + 1 < len(doubles) else 0
        cleared = case.slot + 1 + DATA_SYMBOLS + 20
        case.line(case.random_pixels(), 90 + number, period=ECC_PERIOD,
                  packets=[(12, register_packet([(REG_FAULT_CLR, ALL_CAUSES), (REG_ECC_INJ, following)]))])
        double_slots.append((start, cleared))
    case.register([(REG_FAULT_CLR, ALL_CAUSES), (REG_FAULT_EN, 1 << CAUSE_OVERRUN)])
    clear5 = case.slot

    # overrun: two lines with no blanking, so the third finds its bank still read
    case.line(case.random_pixels(), 9, period=481)
    case.line(case.random_pixels(), 10, period=481)
    overrun_slot = case.slot
    case.line(case.random_pixels(), 11)
    case.line(case.random_pixels(), 12)
    case.idle(700)

    release(case, guard=False)
    case.guard("lock", 1)
    case.guard("fault", 0)
    case.at(symbol_slot + 90)
    case.guard("fault")
    case.wait_pin("fault", 1, symbols_ns(400) + SETTLE_NS)
    case.at(clear1 + 2)
    case.wait_pin("fault", 0, SETTLE_NS)
    case.wait_pin("fault", 1, symbols_ns(400) + SETTLE_NS)
    case.at(clear2 + 2)
    case.wait_pin("fault", 0, SETTLE_NS)
    case.wait_pin("fault", 1, symbols_ns(20) + SETTLE_NS)
    case.at(clear3 + 2)
    case.wait_pin("fault", 0, SETTLE_NS)
    case.at(crc_slot)
    case.wait_pin("fault", 1, symbols_ns(20) + SETTLE_NS)
    case.at(clear4 + 2)
    case.wait_pin("fault", 0, SETTLE_NS)
    case.guard("fault", 0)
    for start, cleared in double_slots:
        case.at(start + DATA_SYMBOLS)
        case.guard("fault")
        case.wait_pin("fault", 1, symbols_ns(40) + SETTLE_NS)
        case.at(cleared)
        case.wait_pin("fault", 0, SETTLE_NS)
        case.guard("fault", 0)
    case.guard("fault")
    case.at(clear5 + 2)
    case.wait_pin("fault", 0, SETTLE_NS)
    case.at(overrun_slot)
    case.wait_pin("fault", 1, symbols_ns(20) + SETTLE_NS)
    case.end()
    return case


def hazards():
    case = Case("hazards", seed=13, skew=(0, 168, 168, 168))
    power_up(case, ppm=0.0, jitter=0.05)

    # a lane framed at a wrong offset while TRAIN is sent
    case.packet(register_packet([(REG_FAULT_EN, 1 << CAUSE_FRAMING), (REG_FAULT_CLR, ALL_CAUSES)]), lanes_train=True)
    case.train(20)
    inserted = bits_of(TRAIN)[-4:]
    clock_ok, parity_ok, payload, k = decode(rotate(TRAIN, SYMBOL_UI - len(inserted)))
    assert clock_ok and parity_ok and k == 1 and (payload >> 16) not in CODES
    slip_slot = case.slot
    case.insert_bits(1, inserted)
    case.train(720)
    case.packet(register_packet([(REG_FAULT_CLR, ALL_CAUSES), (REG_FAULT_EN, ALL_CAUSES)]))
    case.idle(10)
    case.line(case.random_pixels(), 0)

    # a flat colour that imitates TRAIN on a hunting lane
    imitation = TRAIN >> 3 & 0xFFFFFF
    hunt_slot = case.slot
    case.register([(REG_SOFT_RST, RST_LANE3)])
    case.idle(10)
    for number in range(2):
        case.emit([[sol(40 + number)] + [data(imitation)] * DATA_SYMBOLS + [IDLE] * 91 for _ in range(LANES)])

    # seven TRAIN symbols in a row are one too few to frame
    case.emit([([TRAIN] * 7 + [IDLE]) * 20 for _ in range(LANES)])
    train_slot = case.slot
    case.train(480)
    case.register([(REG_FAULT_CLR, ALL_CAUSES)])
    retrained_slot = case.slot
    case.idle(10)
    case.line(flat(imitation), 1)

    # Lanes 1 to 3 go quiet, which loses their lock, and then carry runs of three TRAIN symbols
    # between quiet gaps. A run is too short to lock a CDR, so once the first loss is cleared no
    # lane loses lock again.
    quiet = [0] * 20 + ([TRAIN] * 3 + [0] * 10) * 12
    clear = register_packet([(REG_FAULT_CLR, ALL_CAUSES)])
    lane0 = [TRAIN] * 26 + clear.symbols
    lane0 += [TRAIN] * (len(quiet) - len(lane0))
    quiet_slot = case.slot
    case.emit([lane0, quiet, quiet, quiet])
    case.events.append((case.time_of(quiet_slot + 26 + len(clear.symbols)), "packet", clear))
    resume_slot = case.slot
    case.train(400)

    # a line start meeting a configuration burst on port 2, the packet's end swept across the
    # slowest lane's last pixel
    for number, (words, offset) in enumerate(((4, 0), (1, 0), (4, 0), (3, 1), (4, 1), (2, 2)), start=2):
        packet = downstream_packet(2, random_words(case, words))
        packet.race = True
        case.line(case.random_pixels(), number, packets=[(offset, packet)])

    # A packet that arrives during a line burst waits for port 2 to be free and is sent as soon
    # as it is. A short period has the next line written a few cycles later, so that its start
    # becomes pending while the burst is sent. Below 499 symbols the line can be written before
    # the burst starts, and above 501 after it ends.
    for number, period in enumerate((499, 500, 501), start=8):
        packet = downstream_packet(2, random_words(case, 16))
        packet.holds_line = True
        case.line(case.random_pixels(), 2 * number, period=period, packets=[(0, packet)])
        case.line(case.random_pixels(), 2 * number + 1)

    # phase wraps in both directions
    wrap_slots = []
    for number in range(22, 26):
        wrap_slots.append(case.slot)
        case.line(case.random_pixels(), number)
    case.idle(700)

    release(case, guard=False)
    case.guard("lock", 1)
    case.guard("fault", 0)
    case.at(slip_slot + 590)
    case.guard("lock")
    case.guard("fault")
    case.wait_pin("fault", 1, symbols_ns(40) + SETTLE_NS)
    case.wait_pin("lock", 0, symbols_ns(40))
    case.wait_pin("lock", 1, symbols_ns(100))
    case.guard("lock", 1)
    case.at(hunt_slot)
    case.guard("lock")
    case.guard("fault")
    case.wait_pin("lock", 0, symbols_ns(20))
    case.guard("lock", 0)
    case.at(train_slot)
    case.guard("lock")
    case.wait_pin("lock", 1, symbols_ns(420))
    case.guard("lock", 1)
    case.at(retrained_slot + 2)
    case.wait_pin("fault", 0, SETTLE_NS)
    case.guard("fault", 0)
    case.at(quiet_slot)
    case.guard("lock")
    case.guard("fault")
    case.at(quiet_slot + 26 + len(clear.symbols) + 2)
    case.wait_pin("fault", 0, SETTLE_NS)
    case.guard("fault", 0)
    case.at(resume_slot)
    case.wait_pin("lock", 1, symbols_ns(420))
    case.guard("lock", 1)
    case.at(wrap_slots[0])
    case.ppm(400.0)
    case.at(wrap_slots[2])
    case.ppm(-400.0)
    case.end()
    return case


# correctable memory errors (release 1.2)
FLIP_PERIOD = 600
TRIAL_PERIOD = 581

# offset in the blanking of the sweep's clear packet, which puts its write next to the read
CLEAR_OFFSET = 24
TRIAL_ADDRESS = 21


def corrected():
    case = Case("corrected", seed=14, skew=(0, 168, 168, 168))
    power_up(case, ppm=0.0, jitter=0.0, watchdog_us=1200)
    steps = []

    # checks and flips are placed while the link is built, and scripted in slot order
    def at(slot, *actions):
        steps.append((slot, actions))

    def next_bank():
        return case.line_count % 2

    # every word of every port corrected, with FAULT_EN at its reset value
    case.register([(REG_ECC_INJ, ecc_inject_value(None, 26))])
    case.idle(10)
    case.line(case.random_pixels(), 0, packets=[(12, register_packet([(REG_ECC_INJ, 0)]))])
    case.line(case.random_pixels(), 1, packets=[(30, register_packet([(REG_FAULT_CLR, ALL_CAUSES)]))])
    enable_slot = case.slot
    case.register([(REG_FAULT_EN, CAUSE_MASK)])
    case.idle(20)
    clear_slot = case.slot
    case.register([(REG_FAULT_CLR, 1 << CAUSE_CORRECTABLE)])
    case.idle(20)
    at(TRAINING, lambda: case.expect_fault(0), lambda: case.guard("fault", 0))
    at(enable_slot, lambda: case.guard("fault"), lambda: case.expect_fault(1, SETTLE_NS))
    at(clear_slot, lambda: case.expect_fault(0, SETTLE_NS), lambda: case.guard("fault", 0))

    # one flipped bit at a time, a data and a check bit in each bank of every port
    flips = []
    for port in range(PORTS):
        for copy in range(2):
            flips.append((port, (3 + 5 * port + 7 * copy) % 24))
            flips.append((port, 24 + (port + 2 * copy) % 6))
    for number, (port, position) in enumerate(flips):
        start = case.slot
        flip = (port, next_bank(), 24 + number, position)
        case.line(case.random_pixels(), 10 + number, period=FLIP_PERIOD,
                  packets=[(100, register_packet([(REG_FAULT_CLR, 1 << CAUSE_CORRECTABLE)]))])
        at(start + 470, lambda flip=flip: case.flip(*flip), lambda: case.guard("fault"))
        at(start + 500, lambda: case.expect_fault(1, symbols_ns(70)))
        at(start + 1 + DATA_SYMBOLS + 105, lambda: case.expect_fault(0, SETTLE_NS), lambda: case.guard("fault", 0))

    # a spare bit that is not read, and an address beyond the segment
    start = case.slot
    bank = next_bank()
    case.line(case.random_pixels(), 30, period=FLIP_PERIOD)
    at(start + 470, lambda: case.flip(1, bank, 60, 31), lambda: case.flip(2, bank, 500, 4))

    # FAULT_EN bit 9 masks a held cause, which a release 1.1 clear leaves set
    case.register([(REG_FAULT_EN, ALL_CAUSES), (REG_ECC_INJ, ecc_inject_value(8))])
    case.idle(10)
    case.line(case.random_pixels(), 31, packets=[(12, register_packet([(REG_ECC_INJ, 0)]))])
    case.line(case.random_pixels(), 32, packets=[(30, register_packet([(REG_FAULT_CLR, ALL_CAUSES)]))])
    unmasked_slot = case.slot
    case.register([(REG_FAULT_EN, 1 << CAUSE_CORRECTABLE)])
    case.idle(20)
    masked_slot = case.slot
    case.register([(REG_FAULT_EN, ALL_CAUSES)])
    case.idle(20)
    held_slot = case.slot
    case.register([(REG_FAULT_EN, 1 << CAUSE_CORRECTABLE)])
    case.idle(20)
    cleared_slot = case.slot
    case.register([(REG_FAULT_CLR, 1 << CAUSE_CORRECTABLE)])
    case.idle(20)
    at(unmasked_slot, lambda: case.guard("fault"), lambda: case.expect_fault(1, SETTLE_NS))
    at(masked_slot, lambda: case.expect_fault(0, SETTLE_NS))
    at(held_slot, lambda: case.expect_fault(1, SETTLE_NS))
    at(cleared_slot, lambda: case.expect_fault(0, SETTLE_NS), lambda: case.guard("fault", 0))

    # two named bits give cause 4 and not cause 9
    case.register([(REG_ECC_INJ, ecc_inject_value(11, 29))])
    case.idle(10)
    case.line(case.random_pixels(), 33, packets=[(12, register_packet([(REG_ECC_INJ, 0)]))])
    case.line(case.random_pixels(), 34)
    double_slot = case.slot
    case.register([(REG_FAULT_EN, 1 << CAUSE_ECC)])
    case.idle(20)
    double_clear_slot = case.slot
    case.register([(REG_FAULT_CLR, CAUSE_MASK), (REG_FAULT_EN, 0)])
    case.idle(20)
    at(double_slot, lambda: case.guard("fault"), lambda: case.expect_fault(1, SETTLE_NS))
    at(double_clear_slot, lambda: case.expect_fault(0, SETTLE_NS), lambda: case.guard("fault", 0))

    # Set and cleared in one cycle. One word of port 0 with two flipped bits and the same
    # word of port 1 with one are read on the same beat, so causes 4 and 9 are set on the same
    # edges. The clear is swept across that read in steps of one core cycle, and each outcome
    # of cause 9 must equal that of cause 4.
    trials = 8
    first = case.trial_count + 1
    for number in range(trials):
        start = case.slot
        bank = next_bank()
        address = TRIAL_ADDRESS + 2 * (number // 4)
        slot = number % 4
        writes = [(REG_TRIM, 0)] * 4
        writes[slot] = (REG_FAULT_CLR, (1 << CAUSE_ECC) | (1 << CAUSE_CORRECTABLE))
        case.line(case.random_pixels(), 40 + number, period=TRIAL_PERIOD, packets=[
            (CLEAR_OFFSET, register_packet(writes)),
            (45, register_packet([(REG_FAULT_EN, 1 << CAUSE_ECC)])),
            (65, register_packet([(REG_FAULT_EN, 1 << CAUSE_CORRECTABLE)])),
            (85, register_packet([(REG_FAULT_CLR, CAUSE_MASK), (REG_FAULT_EN, 0)]))])
        blank = start + 1 + DATA_SYMBOLS
        delay = -3 * (slot - 4 * (number // 4))
        at(start + 470, lambda a=address, b=bank: case.flip(0, b, a, 2), lambda a=address, b=bank: case.flip(0, b, a, 28),
           lambda a=address, b=bank: case.flip(1, b, a, 17), lambda: case.guard("fault"))
        at(blank + 63, lambda n=first + number, d=delay: case.check_trial(n, 1, 0, d, False))
        at(blank + 83, lambda n=first + trials + number, d=delay: case.check_trial(n, 1, 0, d, False))
        at(blank + 95, lambda: case.guard("fault", 0))
    case.trial_count += 2 * trials
    case.register([(REG_FAULT_EN, CAUSE_MASK)])
    case.idle(20)

    # A port-domain reset in mid-traffic keeps cause 9 and its enable
    start = case.slot
    bank = next_bank()
    case.line(case.random_pixels(), 50, period=485)
    case.line(case.random_pixels(), 51, period=485, packets=[(0, register_packet([(REG_SOFT_RST, RST_PORT)]))])
    held_clear_slot = case.slot + 1 + DATA_SYMBOLS + 45
    case.line(case.random_pixels(), 52, packets=[(40, register_packet([(REG_FAULT_CLR, 1 << CAUSE_CORRECTABLE)]))])
    at(start + 470, lambda: case.flip(2, bank, 10, 20), lambda: case.guard("fault"))
    at(start + 485 + 100, lambda: case.expect_fault(1, SETTLE_NS), lambda: case.guard("fault", 1))
    at(held_clear_slot, lambda: case.guard("fault"), lambda: case.expect_fault(0, SETTLE_NS), lambda: case.guard("fault", 0))

    # and the line written by the end of the reset starts at once, its first read setting the
    # cause again
    case.line(case.random_pixels(), 53, period=485)
    start = case.slot
    bank = next_bank()
    case.line(case.random_pixels(), 54, period=485, packets=[(0, register_packet([(REG_SOFT_RST, RST_PORT)]))])
    case.line(case.random_pixels(), 55)
    at(start + 420, lambda: case.flip(3, bank, 0, 9))
    at(start + 1 + DATA_SYMBOLS, lambda: case.guard("fault"), lambda: case.expect_fault(1, SETTLE_NS))
    end_slot = case.slot
    case.register([(REG_FAULT_CLR, CAUSE_MASK)])
    case.idle(700)
    at(end_slot, lambda: case.expect_fault(0, SETTLE_NS), lambda: case.guard("fault", 0))

    release(case, guard=False)
    case.guard("lock", 1)
    for slot, actions in sorted(steps, key=lambda step: step[0]):
        case.at(slot)
        for action in actions:
            action()
    case.sweep(first, first + trials - 1)
    case.sweep(first + trials, first + 2 * trials - 1)
    for number in range(trials):
        case.agree(first + number, first + trials + number)
    case.end()
    return case


BUILDERS = [workload, framing, registers, queue, port_timing, standby, clock_loss, standby_config, resets, sweeps, errors, hazards,
            corrected]


def main(names):
    with open(os.path.join(CASES, "README"), "w") as f:
        f.write("Generated by model/make_cases.py (python3 model/make_cases.py); do not edit.\n")
    for builder in BUILDERS:
        case = builder()
        if names and case.name not in names:
            continue
        receiver = case.write(os.path.join(CASES, case.name))
        counts = " ".join(str(len(receiver.bursts[p])) for p in range(PORTS))
        print(f"{case.name}: {len(case.script)} commands, bursts per port {counts}")


if __name__ == "__main__":
    main(sys.argv[1:])
