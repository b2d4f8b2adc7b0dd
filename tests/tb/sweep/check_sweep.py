#!/usr/bin/env python3
"""Check a tb_sweep event log against the rules of the Beamformer interface section."""

import sys

MASK = 0xFFFF
START_AHEAD = 106      # slot decision, samples before the strobe, counted from cp - lead
SAMPLE_AHEAD = 34      # beam taken this many samples before cp - lead
STROBE_AFTER_CS = 6
STROBE_WIDTH = 4
HOLD_LATENCY = 250
PILOT_SLOTS = (1, 2, 3, 4)   # never written, so the pilots keep the beams of symbol 0


class Fail(Exception):
    pass


def main(path):
    errors = []

    def error(cycle, text):
        if len(errors) < 40:
            errors.append(f'cycle {cycle}: {text}')
        else:
            errors.append(None)

    events = []
    with open(path) as f:
        for number, line in enumerate(f):
            fields = line.split()
            if not fields:
                continue
            events.append((fields[0], fields[1:], number))
    if not events or events[0][0] != 'C':
        raise Fail('log has no configuration line')
    if events[-1][0] != 'END':
        raise Fail('log has no END line, the simulation did not finish')
    frame_len, nsym, scenario = (int(v) for v in events[0][1])

    # settings and front events, by cycle
    lead = 32
    serve = 0
    serve_history = [(0, 0)]
    enable = 0
    enable_history = [(0, 0)]
    tags = {}
    for kind, fields, _ in events:
        if kind == 'G':
            cycle, x, b0, k, beam = (int(v) for v in fields)
            tags.setdefault((b0 & MASK, k), []).append((cycle, beam))
        elif kind == 'S':
            serve_history.append((int(fields[0]), int(fields[2], 16)))
        elif kind == 'E':
            enable_history.append((int(fields[0]), int(fields[2])))

    def value_at(history, cycle):
        value = history[0][1]
        for when, v in history:
            if when <= cycle:
                value = v
        return value

    def serve_values_between(first, last):
        values = {value_at(serve_history, first)}
        for when, v in serve_history:
            if first <= when <= last:
                values.add(v)
        return values

    # pin replay
    pins = None
    last_pin_cycle = None
    in_reset = False
    word_state = [None] * 4          # per master: dict while CS_N low
    last_cs_rise = [None] * 4
    last_sclk_fall = [None] * 4
    last_mosi_change = [None] * 4
    last_edge = [None] * 4
    words = []                        # (cs_fall, cs_rise, x_at_fall, [word per master])
    pulses = []                       # (cycle, x)
    pulse_start = None
    pending_beam_word = None
    load_high_cycles = 0

    def split(values):
        return [int(values[i], 16) for i in range(4)]

    for kind, fields, _ in events:
        if kind == 'R':
            in_reset = fields[2] == '1'
            if in_reset:
                word_state = [None] * 4
                pending_beam_word = None
                pulse_start = None
                words.append(('reset', int(fields[0])))
            else:
                words.append(('R', int(fields[0]), fields))
            continue
        if kind != 'P':
            if kind in ('F', 'G', 'S', 'E', 'D', 'W', 'T', 'Q', 'H', 'END'):
                words.append((kind, int(fields[0]), fields))
            continue
        cycle, x = int(fields[0]), int(fields[1])
        sclk, mosi, cs_n, load = split(fields[2:6])
        if pins is not None:
            psclk, pmosi, pcs, pload = pins
        else:
            psclk, pmosi, pcs, pload = 0, 0, 0xF, 0
        # lockstep
        if sclk not in (0, 0xF) or cs_n not in (0, 0xF) or load not in (0, 0xF):
            error(cycle, f'masters out of step: sclk {sclk:x} cs_n {cs_n:x} load {load:x}')
        if in_reset and (sclk or mosi or cs_n != 0xF or load):
            if last_pin_cycle is not None:
                error(cycle, 'pins not idle in reset')
        for m in range(4):
            s, d, c = (sclk >> m) & 1, (mosi >> m) & 1, (cs_n >> m) & 1
            ps, pd, pc = (psclk >> m) & 1, (pmosi >> m) & 1, (pcs >> m) & 1
            if pc == 1 and c == 0:
                if s:
                    error(cycle, 'SCLK high at CS_N fall')
                if last_cs_rise[m] is not None and cycle - last_cs_rise[m] < 6:
                    error(cycle, f'CS_N high for only {cycle - last_cs_rise[m]} cycles')
                word_state[m] = {'fall': cycle, 'x': x, 'bits': [], 'rises': []}
            if d != pd:
                if s or (ps == 0 and s == 1):
                    error(cycle, 'MOSI changed while SCLK high')
                if last_edge[m] is not None and cycle - last_edge[m] < 2 and c == 0:
                    error(cycle, 'MOSI hold under 20 ns')
                last_mosi_change[m] = cycle
            if ps == 0 and s == 1:
                if c == 1:
                    error(cycle, 'SCLK rising with CS_N high')
                elif word_state[m] is not None:
                    state = word_state[m]
                    if cycle - state['fall'] < 2:
                        error(cycle, 'CS_N fall to SCLK rise under 20 ns')
                    if last_mosi_change[m] is not None and cycle - last_mosi_change[m] < 2 and \
                            last_mosi_change[m] > state['fall']:
                        error(cycle, 'MOSI setup under 20 ns')
                    if state['rises'] and cycle - state['rises'][-1] < 4:
                        error(cycle, 'SCLK period under 40 ns')
                    state['bits'].append(d)
                    state['rises'].append(cycle)
                last_edge[m] = cycle
            if ps == 1 and s == 0:
                if word_state[m] is not None and word_state[m]['rises'] and \
                        cycle - word_state[m]['rises'][-1] < 2:
                    error(cycle, 'SCLK high under 20 ns')
                last_sclk_fall[m] = cycle
            if pc == 0 and c == 1:
                last_cs_rise[m] = cycle
                state = word_state[m]
                word_state[m] = None
                if state is None:
                    continue
                if s:
                    error(cycle, 'SCLK high at CS_N rise')
                if last_sclk_fall[m] is not None and cycle - last_sclk_fall[m] < 2:
                    error(cycle, 'SCLK fall to CS_N rise under 20 ns')
                if len(state['bits']) != 24:
                    error(cycle, f'word of {len(state["bits"])} bits')
                    continue
                value = 0
                for bit in state['bits']:
                    value = (value << 1) | bit
                state['value'] = value
                state['rise'] = cycle
                if m == 0:
                    words.append(('word', state['fall'], state['x'], cycle, []))
                words[-1][4].append(value) if words and words[-1][0] == 'word' and \
                    words[-1][1] == state['fall'] else error(cycle, 'masters started apart')
        # load pulses
        if pload == 0 and load:
            pulse_start = cycle
            pulses.append((cycle, x))
            words.append(('pulse', cycle, x))
        if pload and load == 0 and pulse_start is not None:
            if cycle - pulse_start != STROBE_WIDTH:
                error(cycle, f'strobe {cycle - pulse_start} cycles wide')
        pins = (sclk, mosi, cs_n, load)
        last_pin_cycle = cycle

    # protocol replay: beams, slots, load
    image = {}
    array = None                # beams held, None when unknown
    timed = False
    final = False
    frame = None                # (b0, final)
    slots = []                  # expected slots of the current schedule
    load_active = False
    load_again = False
    load_next = (0, 0)          # address, 0 phase / 1 gain
    load_written = set()
    load_dirty = False
    old_image = {}
    loaded_expected = None
    loaded_seen = None
    busy_seen = None
    last_beam_word = None
    stale_since = 0
    hold_words = 0
    pending_request_cycle = None
    reg_down_until = -1
    last_frame_cycle = None

    def schedule(b0, final_frame, keep):
        nonlocal slots
        new = []
        if keep:
            for slot in slots:
                if slot['next'] and not slot['done']:
                    slot['cp'] = (b0 + 288 * slot['k'] - 32) & MASK
                    slot['next'] = False
                    new.append(slot)
        first = 2
        if new:
            first = max(s['k'] for s in new) + 1
        for k in range(first, nsym):
            new.append({'k': k, 'cp': (b0 + 288 * k - 32) & MASK, 'next': False, 'done': False, 'b0': b0,
                        'final': final_frame})
        # the frame that loses lock keeps the serving beam and ends with the next frame's symbol 0
        for k in ((0,) if final_frame else (0, 1)):
            new.append({'k': k, 'cp': (b0 + frame_len + 288 * k - 32) & MASK, 'next': True,
                        'done': False, 'b0': None})
        for slot in new:
            slot.setdefault('b0', b0)
        slots = new

    lead_history = [(0, 32)]
    lead_taken = 32
    counts = {'sweep strobes': 0, 'serve strobes': 0, 'hold strobes': 0, 'load words': 0,
              'loads': 0, 'tag matches': 0}
    x_now = 0
    cycle_now = 0

    def x_of(cycle):
        return (x_now + cycle - cycle_now) & MASK

    stale_start = None
    load_ends = []
    reg_resets = []
    loaded_history = [(0, 0)]
    in_reset_replay = False
    first_frame_slots = set()

    for entry in words:
        kind = entry[0]
        cycle_here = entry[1]

        # serving slots that were due and needed but not written
        if timed:
            for slot in slots:
                if slot['done']:
                    continue
                strobe_x = (slot['cp'] - lead_taken) & MASK
                if 0 < ((x_of(cycle_here) - strobe_x) & MASK) < 0x8000:
                    slot['done'] = True
                    sweep = (not slot['next']) and slot['k'] >= 5 and not slot.get('final') and \
                        value_at(enable_history, cycle_here - 300)
                    serve_now = value_at(serve_history, cycle_here - 300)
                    if not sweep and array != serve_now and slot['k'] not in PILOT_SLOTS:
                        error(cycle_here, f'serving slot {slot["k"]} not written, array '
                              f'{array} against {serve_now:06x}')

        if timed and final and kind != 'reset':
            last_slot = [s for s in slots if s['k'] == 0 and s['next']]
            if last_slot:
                strobe_x = (last_slot[0]['cp'] - lead_taken) & MASK
                late = (x_of(entry[1]) - strobe_x) & MASK
                if 0 < late < 0x8000:
                    timed = False
                    slots = []
                    untimed_at = entry[1] - late
                    stale_start = untimed_at if array != value_at(serve_history, untimed_at) else None
        # hold mode must restore the serving beam promptly
        if not timed and not in_reset_replay:
            if array != value_at(serve_history, cycle_here):
                if stale_start is None:
                    stale_start = cycle_here
                elif cycle_here - stale_start > HOLD_LATENCY:
                    error(cycle_here, f'serving beam not restored within {HOLD_LATENCY} cycles')
                    stale_start = cycle_here
            else:
                stale_start = None
        else:
            stale_start = None

        if kind == 'R':
            in_reset_replay = entry[2][2] == '1'
            continue
        if kind == 'reset':
            in_reset_replay = True
            timed = False
            slots = []
            array = None
            load_active = False
            load_again = False
            load_next = (0, 0)
            loaded_expected = False
            last_beam_word = None
            pending_request_cycle = None
            continue
        if kind == 'H':
            fields = entry[2]
            reg_resets.append(entry[1])
            if fields[2] == '0':
                reg_down_until = entry[1] + 4
            else:
                reg_down_until = 10 ** 12
            continue
        if kind == 'F':
            cycle = entry[1]
            x, b0, locked = int(entry[2][1]), int(entry[2][2]), entry[2][3] == '1'
            x_now, cycle_now = x, cycle
            if (x - 288) & MASK != b0 & MASK:
                error(cycle, 'front model: frame strobe off b0 + 288')
            was_timed = timed
            # the sequencer takes STROBE_LEAD in the strobe cycle, a D line takes effect one cycle late
            lead_taken = value_at(lead_history, cycle - 1)
            schedule(b0 & MASK, not locked, timed)
            if not was_timed:
                first_frame_slots = {id(s) for s in slots if s['k'] == 2 and not s['next']}
            timed = True
            final = not locked
            last_frame_cycle = cycle
            continue
        if kind == 'T':
            cycle = entry[1]
            pending_request_cycle = cycle
            continue
        if kind == 'W':
            cycle, address, value = entry[1], int(entry[2][2]), int(entry[2][3])
            old_image.setdefault(address, image.get(address))
            image[address] = value
            if load_active:
                load_written.add(address)
                load_dirty = True
            loaded_expected = False
            continue
        if kind == 'Q':
            cycle = entry[1]
            loaded, busy, timed_flag = (int(v) for v in entry[2][2:5])
            loaded_seen, busy_seen = loaded, busy
            loaded_history.append((cycle, loaded))
            if loaded and loaded_expected is False:
                error(cycle, 'LOADED set when a write or request should have cleared it')
            continue
        if kind in ('S', 'E', 'D', 'G', 'END'):
            if kind == 'D':
                lead_history.append((entry[1], int(entry[2][2])))
            continue
        if kind == 'word':
            _, fall, x_fall, rise, values = entry
            x_now, cycle_now = x_fall, fall
            if len(values) != 4:
                error(fall, 'word not seen on all four masters')
                continue
            commands = {v >> 16 for v in values}
            addresses = {(v >> 6) & 0x3FF for v in values}
            data = [v & 0x3F for v in values]
            if len(commands) != 1 or len(addresses) != 1:
                error(fall, 'masters sent different heads')
                continue
            command, address = commands.pop(), addresses.pop()
            if command == 1:
                if address != 0:
                    error(fall, 'beam select with a nonzero address')
                last_beam_word = {'fall': fall, 'x': x_fall, 'rise': rise, 'data': data}
            elif command in (2, 3):
                counts['load words'] += 1
                # the word keeps the masters busy from one cycle before CS_N falls to 103 after
                if timed:
                    for slot in slots:
                        if slot['done'] or id(slot) in first_frame_slots:
                            continue
                        ahead = (slot['cp'] - lead_taken - START_AHEAD - x_fall) & MASK
                        if ahead >= 0x8000:
                            ahead -= 0x10000
                        if -1 <= ahead <= 103:
                            error(fall, f'load word in progress at the decision of symbol {slot["k"]}')
                if pending_request_cycle is not None and not load_active:
                    load_active = True
                    load_next = (0, 0)
                    load_written = set()
                    load_dirty = False
                    old_image = {}
                    pending_request_cycle = None
                elif pending_request_cycle is not None and load_active:
                    load_again = True
                    pending_request_cycle = None
                if not load_active:
                    error(fall, 'codebook word without a load request')
                    continue
                if (address, command - 2) != load_next:
                    error(fall, f'load word {command} {address}, expected {load_next}')
                for s in range(4):
                    key = s * 1024 + address
                    choices = {image.get(key)}
                    if key in load_written:
                        choices.add(old_image.get(key))
                    shift = 0 if command == 2 else 6
                    allowed = {(c >> shift) & 0x3F for c in choices if c is not None}
                    if allowed and data[s] not in allowed:
                        error(fall, f'load word data {data[s]} not in {allowed} (entry {key})')
                if command == 2:
                    load_next = (address, 1)
                else:
                    load_next = ((address + 1) & 0x3FF, 0)
                    if address == 1023:
                        counts['loads'] += 1
                        array = None
                        stale_since = rise
                        if load_again:
                            load_again = False
                            load_written = set()
                            load_dirty = False
                            old_image = {}
                        else:
                            load_active = False
                            loaded_expected = not load_dirty
                            load_ends.append((rise, loaded_expected))
            else:
                error(fall, f'unknown command {command:#x}')
            continue
        if kind == 'pulse':
            _, cycle, x = entry
            x_now, cycle_now = x, cycle
            word = last_beam_word
            if word is None or cycle - word['rise'] != STROBE_AFTER_CS:
                error(cycle, 'strobe not 60 ns after a beam-select word')
                continue
            last_beam_word = None
            data = word['data']
            sample_cycle = cycle - SAMPLE_AHEAD
            if timed:
                match = [s for s in slots if not s['done'] and (s['cp'] - lead_taken) & MASK == x]
                if not match:
                    error(cycle, f'timed strobe at x {x} matches no slot (lead {lead_taken})')
                    continue
                slot = match[0]
                for s in slots:
                    if s is slot:
                        break
                    s['done'] = True
                slot['done'] = True
                if slot['k'] in PILOT_SLOTS:
                    error(cycle, f'slot of symbol {slot["k"]} wrote {data} between the pilots')
                decision = cycle - START_AHEAD
                sweep = (not slot['next']) and slot['k'] >= 5 and not slot.get('final') and \
                    value_at(enable_history, decision)
                if sweep:
                    near = [b for c, b in tags.get((slot['b0'], slot['k']), []) if abs(c - cycle) < 600]
                    tag = near[0] if near else None
                    if tag is None:
                        error(cycle, f'no front tag for symbol {slot["k"]} of b0 {slot["b0"]}')
                    elif data != [tag] * 4:
                        error(cycle, f'sweep beam {data} against tag {tag}')
                    else:
                        counts['tag matches'] += 1
                    counts['sweep strobes'] += 1
                else:
                    allowed = serve_values_between(word['fall'] - 2, sample_cycle + 2)
                    beams = sum(b << (6 * s) for s, b in enumerate(data))
                    if beams not in allowed:
                        error(cycle, f'serving slot beam {beams:06x} not in SERVE_BEAM')
                    if array is not None and array == value_at(serve_history, decision) \
                            and all(v == array for v in serve_values_between(decision - 2, decision)):
                        error(cycle, 'serving slot written with the array already on the serving beam')
                    counts['serve strobes'] += 1
            else:
                beams = sum(b << (6 * s) for s, b in enumerate(data))
                if beams not in serve_values_between(word['fall'] - 2, sample_cycle + 2):
                    error(cycle, f'hold strobe beam {beams:06x} not SERVE_BEAM')
                if array is not None and array == value_at(serve_history, word['fall'] - 3):
                    error(cycle, 'hold write with the array already on the serving beam')
                counts['hold strobes'] += 1
            array = sum(b << (6 * s) for s, b in enumerate(data))
            stale_start = None
            continue

    # slots that should have been written (timed) and hold latency, second pass on the schedule
    # is folded into the per-strobe checks above; here we check the sweep coverage from tags.
    strobed = set()
    for entry in words:
        pass

    for when in reg_resets:
        if value_at(loaded_history, when - 1) != value_at(loaded_history, when + 250):
            error(when, 'LOADED changed across a reg reset')
    for end, expected in load_ends:
        if value_at(loaded_history, end + 120) != int(expected):
            error(end, f'LOADED is not {int(expected)} after a load')
    if scenario == 0 and (len(load_ends) < 2 or not any(e for _, e in load_ends)
                          or all(e for _, e in load_ends)):
        error(-1, 'too few loads to judge LOADED')

    return errors, counts


def coverage(path, counts):
    """Every front tag with the sweep enabled must have had its own strobe."""
    missing = []
    tags = []
    enable_history = [(0, 0)]
    strobes = []
    resets = []
    frames = []
    lead_history = [(0, 32)]
    with open(path) as f:
        for line in f:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'G':
                tags.append(tuple(int(v) for v in fields[1:]))
            elif fields[0] == 'E':
                enable_history.append((int(fields[1]), int(fields[3])))
            elif fields[0] == 'D':
                lead_history.append((int(fields[1]), int(fields[3])))
            elif fields[0] == 'R':
                resets.append(int(fields[1]))
            elif fields[0] == 'F':
                frames.append((int(fields[1]), int(fields[3]) & MASK, fields[4] == '1'))
    strobe_x = set()
    with open(path) as f:
        previous = 0
        for line in f:
            fields = line.split()
            if fields and fields[0] == 'P':
                load = int(fields[6], 16)
                if load and not previous:
                    strobe_x.add(int(fields[2]))
                previous = load

    def value_at(history, cycle):
        value = history[0][1]
        for when, v in history:
            if when <= cycle:
                value = v
        return value

    for cycle, x, b0, k, beam in tags:
        # a sweep symbol uses the lead taken at its own frame strobe
        frame_strobes = [(when, locked) for when, frame_b0, locked in frames if frame_b0 == b0 & MASK and when <= cycle]
        if not frame_strobes:
            missing.append((cycle, b0, k))
            continue
        # the frame that loses lock has no sweep
        if not frame_strobes[-1][1]:
            continue
        lead = value_at(lead_history, frame_strobes[-1][0] - 1)
        cp = (b0 + 288 * k - 32) & MASK
        decision = cycle - (288 * k + 18) + (288 * k - 32 - lead - START_AHEAD)
        if not value_at(enable_history, decision):
            continue
        if any(abs(r - cycle) < 600 for r in resets):
            continue
        if (cp - lead) & MASK not in strobe_x:
            missing.append((cycle, b0, k))
    return missing


if __name__ == '__main__':
    path = sys.argv[1] if len(sys.argv) > 1 else 'sweep_events.log'
    try:
        errors, counts = main(path)
        missing = coverage(path, counts)
    except Fail as failure:
        print('FAIL', failure)
        sys.exit(1)
    for text in errors:
        if text is None:
            print('... more errors')
            break
        print('ERROR', text)
    for cycle, b0, k in missing[:10]:
        print(f'ERROR sweep symbol {k} of b0 {b0} (tag at cycle {cycle}) has no strobe')
    print('counts', counts)
    if errors or missing or counts['sweep strobes'] == 0:
        print('FAIL')
        sys.exit(1)
    print('PASS')
