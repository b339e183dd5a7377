#!/usr/bin/env python3
"""Expected memory self-test report of each planted fault, from the March order of the specification."""

import argparse
import sys

MEMORIES = ["C0", "C1", "E0", "E1", "D0", "D1", "H0", "H1", "H2", "H3"]

# words, built width, used width, backgrounds, ports
TYPES = {
    "C": (512, 64, 60, 7, "A"),
    "E": (512, 64, 60, 7, "A"),
    "D": (256, 32, 30, 6, "AB"),
    "H": (512, 16, 16, 5, "AB"),
}

ELEMENTS = 7
TEST_CYCLES = 55_299


def stripe(background, width):
    if background == 0:
        return 0
    return sum(1 << bit for bit in range(width) if (bit >> (background - 1)) & 1)


def march(words, width, backgrounds, ports):
    """Cycles of one macro type in test order, each a list of (port, write, address, data, mask, element,
    background); a read carries its expected word as data."""
    full = (1 << width) - 1
    up = range(words)
    down = range(words - 1, -1, -1)
    for port in ports:
        other = "B" if port == "A" else "A"
        for background in list(range(1, backgrounds)) + [0]:
            d = stripe(background, width)
            n = d ^ full

            def read(address, expected, element, reader=port):
                return (reader, False, address, expected, full, element, background)

            def write(address, data, element, mask=full):
                return (port, True, address, data, mask, element, background)

            for i in up:
                yield [write(i, d, 0)]
            for i in up:
                yield [read(i, d, 1)]
                cycle = [write(i, n, 1)]
                if len(ports) == 2 and i > 0:
                    cycle.append(read(i - 1, n, 1, other))
                yield cycle
            for i in up:
                yield [read(i, n, 2)]
                yield [write(i, d, 2)]
            for i in down:
                yield [read(i, d, 3)]
                yield [write(i, n, 3)]
            for i in down:
                yield [read(i, n, 4)]
                yield [write(i, d, 4)]
            for i in up:
                yield [read(i, d, 5)]

        # M6 reads stripe 1, and its compare carries background 1
        s1 = stripe(1, width)
        for i in up:
            yield [(port, True, i, full, s1, 6, 1)]
            yield [(port, False, i, s1, full, 6, 1)]
            yield [(port, True, i, 0, s1 ^ full, 6, 1)]
            yield [(port, False, i, s1, full, 6, 1)]


class Memory:
    """One macro's array with a planted fault. A word is a pair (value, known bits); every cell starts
    unknown, as at power-up."""

    def __init__(self, words, width, fault):
        self.width = width
        self.full = (1 << width) - 1
        self.value = [0] * words
        self.known = [0] * words
        self.kind = fault[0] if fault else "none"
        self.arguments = fault[1:] if fault else []
        if self.kind == "stuck":
            self.correct()

    def bit(self, word, bit):
        if not (self.known[word] >> bit) & 1:
            return None
        return (self.value[word] >> bit) & 1

    def set_bit(self, word, bit, value):
        if value is None:
            self.known[word] &= ~(1 << bit)
            self.value[word] &= ~(1 << bit)
        else:
            self.known[word] |= 1 << bit
            self.value[word] = (self.value[word] & ~(1 << bit)) | (value << bit)

    # Pins
    def pin_address(self, port, address):
        if self.kind == "pin":
            pin_port, pin, bit, value = self.arguments
            if pin == "address" and pin_port == port:
                address = (address & ~(1 << bit)) | (value << bit)
        return address

    def pin_write(self, port, data, mask):
        if self.kind == "pin":
            pin_port, pin, bit, value = self.arguments
            if pin_port == port and pin == "data":
                data = (data & ~(1 << bit)) | (value << bit)
            if pin_port == port and pin == "mask":
                mask = (mask & ~(1 << bit)) | (value << bit)
        return data, mask

    # Cells, after the writes of a cycle, against the words before it
    def correct(self, before=None):
        kind, arguments = self.kind, self.arguments
        if kind == "stuck":
            word, bit, value = arguments
            self.set_bit(word, bit, value)
        elif kind == "transition":
            word, bit, blocked = arguments
            old = before[word]
            previous = (old[0] >> bit) & 1 if (old[1] >> bit) & 1 else None
            rising = blocked == "rise"
            if previous == (0 if rising else 1) and self.bit(word, bit) == (1 if rising else 0):
                self.set_bit(word, bit, previous)
        elif kind == "decoder":
            first, second = arguments
            if (self.value[first], self.known[first]) != before[first]:
                self.value[second], self.known[second] = self.value[first], self.known[first]
            elif (self.value[second], self.known[second]) != before[second]:
                self.value[first], self.known[first] = self.value[second], self.known[second]
        elif kind == "coupling":
            word, bit, transition, victim_word, victim_bit, effect = arguments
            old = before[word]
            previous = (old[0] >> bit) & 1 if (old[1] >> bit) & 1 else None
            now = self.bit(word, bit)
            wanted = (0, 1) if transition == "rise" else (1, 0)
            if (previous, now) == wanted:
                if effect == "flip":
                    victim = self.bit(victim_word, victim_bit)
                    self.set_bit(victim_word, victim_bit, None if victim is None else 1 - victim)
                else:
                    self.set_bit(victim_word, victim_bit, int(effect))

    def watched(self):
        kind, arguments = self.kind, self.arguments
        if kind == "transition":
            return [arguments[0]]
        if kind == "decoder":
            return list(arguments)
        if kind == "coupling":
            return [arguments[0]]
        return []

    def cycle(self, operations):
        reads = []
        a_address = None
        for port, write, address, data, mask, element, background in operations:
            if port == "A":
                a_address = self.pin_address(port, address)
        for port, write, address, data, mask, element, background in operations:
            if write:
                continue
            cell = self.pin_address(port, address)
            value, known = self.value[cell], self.known[cell]
            if (self.kind == "disturb" and port == "B" and cell == self.arguments[0]
                    and a_address is not None and a_address != cell):
                value ^= 1 << self.arguments[1]
            reads.append((port, address, data, value, known, element, background))
        before = {word: (self.value[word], self.known[word]) for word in self.watched()}
        for port, write, address, data, mask, element, background in operations:
            if not write:
                continue
            cell = self.pin_address(port, address)
            data, mask = self.pin_write(port, data, mask)
            self.value[cell] = (self.value[cell] & ~mask) | (data & mask)
            self.known[cell] |= mask
        if self.kind in ("stuck", "transition", "decoder", "coupling"):
            self.correct(before)
        return reads


def first_failure(memory, fault):
    words, width, used, backgrounds, ports = TYPES[memory[0]]
    array = Memory(words, width, fault)
    compared = (1 << used) - 1
    for cycle in march(words, width, backgrounds, ports):
        for port, address, expected, value, known, element, background in array.cycle(cycle):
            if (~known & compared) or ((value ^ expected) & compared):
                return (port, address, element, background)
    return None


def parse_fault(words):
    kind = words[0]
    numbers = []
    for word in words[1:]:
        numbers.append(int(word) if word.lstrip("-").isdigit() else word)
    if kind == "none":
        return None
    if kind == "pin":
        port, pin, bit, value = numbers
        if pin not in ("address", "data", "mask"):
            raise ValueError(f"unknown pin {pin}")
        return ("pin", port, pin, bit, value)
    counts = {"stuck": 3, "transition": 3, "decoder": 2, "coupling": 6, "disturb": 2}
    if kind not in counts or len(numbers) != counts[kind]:
        raise ValueError(f"cannot read fault {' '.join(words)}")
    return tuple([kind] + numbers)


def out_of_range(memory, fault):
    words, width, _, _, ports = TYPES[memory[0]]
    if not fault:
        return None
    kind, arguments = fault[0], fault[1:]
    if kind == "pin":
        port, pin, bit, value = arguments
        limit = (words - 1).bit_length() if pin == "address" else width
        if port not in ports or not 0 <= bit < limit or value not in (0, 1):
            return f"{memory} has no pin bit {port} {pin} {bit} at {value}"
        return None
    if kind == "disturb" and "B" not in ports:
        return f"{memory} has no port B"
    cells = {"stuck": [(0, 1)], "transition": [(0, 1)], "decoder": [(0,), (1,)], "coupling": [(0, 1), (3, 4)],
             "disturb": [(0, 1)]}[kind]
    for cell in cells:
        if not 0 <= arguments[cell[0]] < words or (len(cell) > 1 and not 0 <= arguments[cell[1]] < width):
            return f"{memory} has no cell {' '.join(str(arguments[index]) for index in cell)}"
    return None


def read_cases(path):
    """Lines of NAME MEMORY START | FAULT ... | EXPECTED ..., where EXPECTED is pass or
    fail PORT ADDRESS ELEMENT BACKGROUND."""
    cases = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = [field.split() for field in line.split("|")]
            if len(fields) != 3 or len(fields[0]) != 3:
                raise ValueError(f"{path}:{number}: cannot read the line")
            name, memory, start = fields[0]
            if memory not in MEMORIES or start not in ("pin", "register"):
                raise ValueError(f"{path}:{number}: unknown memory or start")
            fault = parse_fault(fields[1])
            problem = out_of_range(memory, fault)
            if problem:
                raise ValueError(f"{path}:{number}: {problem}")
            expected = fields[2]
            if expected == ["pass"]:
                report = None
            elif expected[0] == "fail" and len(expected) == 5:
                element = int(expected[3].lstrip("M"))
                report = (expected[1], int(expected[2]), element, int(expected[4]))
            else:
                raise ValueError(f"{path}:{number}: cannot read the expected report")
            cases.append((name, memory, start, fault, report))
    return cases


def plusargs(memory, start, fault, report):
    index = MEMORIES.index(memory)
    lines = [f"+memory={index}", f"+start={start}"]
    if fault:
        kind = fault[0]
        lines.append(f"+fault={kind}")
        if kind == "pin":
            port, pin, bit, value = fault[1:]
            lines += [f"+port={'AB'.index(port)}", f"+pin={pin}", f"+bit={bit}", f"+value={value}"]
        elif kind in ("stuck", "transition"):
            word, bit, third = fault[1:]
            lines += [f"+word={word}", f"+bit={bit}"]
            lines.append(f"+value={third}" if kind == "stuck" else f"+rise={int(third == 'rise')}")
        elif kind == "decoder":
            lines += [f"+word={fault[1]}", f"+victim_word={fault[2]}"]
        elif kind == "coupling":
            word, bit, transition, victim_word, victim_bit, effect = fault[1:]
            lines += [f"+word={word}", f"+bit={bit}", f"+rise={int(transition == 'rise')}",
                      f"+victim_word={victim_word}", f"+victim_bit={victim_bit}",
                      f"+effect={ {'0': 0, '1': 1, 'flip': 2}[str(effect)] }"]
        elif kind == "disturb":
            lines += [f"+word={fault[1]}", f"+bit={fault[2]}"]
    if report:
        port, address, element, background = report
        lines += ["+expect_fail=1", f"+expect_port={'AB'.index(port)}", f"+expect_address={address}",
                  f"+expect_element={element}", f"+expect_background={background}"]
    else:
        lines.append("+expect_fail=0")
    return lines


def describe(report):
    if report is None:
        return "pass"
    port, address, element, background = report
    return f"fail {port} {address} M{element} {background}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", help="table of cases")
    parser.add_argument("--out", help="folder for one plusargs file a case")
    parser.add_argument("--wrong", help="a case whose plusargs get a wrong address, written as wrong_report.f")
    arguments = parser.parse_args()

    try:
        cases = read_cases(arguments.cases)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    failed = 0
    for name, memory, start, fault, report in cases:
        words, width, used, _, ports = TYPES[memory[0]]
        model = first_failure(memory, fault)
        verdict = "agrees" if model == report else "DIFFERS"
        if model != report:
            failed = 1
        print(f"{name:<22} {memory}  table {describe(report):<20} model {describe(model):<20} {verdict}")
        if arguments.out:
            with open(f"{arguments.out}/{name}.f", "w") as file:
                file.write("\n".join(plusargs(memory, start, fault, report)) + "\n")
            if name == arguments.wrong:
                port, address, element, background = report
                wrong = (port, address + 1, element, background)
                with open(f"{arguments.out}/wrong_report.f", "w") as file:
                    file.write("\n".join(plusargs(memory, start, fault, wrong)) + "\n")
    if arguments.wrong and arguments.wrong not in [case[0] for case in cases]:
        print(f"FAIL no case {arguments.wrong} to take the wrong report from")
        failed = 1
    if failed:
        print("FAIL the table and the March model differ")
        return 1
    print(f"PASS {len(cases)} cases, the table agrees with the March model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
