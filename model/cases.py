# Directed case runner

from block import Block, ModelError
from edb_model import Cell, LANES, carries_data, pattern_data


def parse(text):
    commands = []
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        name, arguments = fields[0].upper(), fields[1:]
        expected = {"W": 2, "SWAP": 0, "C": 5, "I": 1, "K": 2, "DRAIN": 0}
        if name not in expected or len(arguments) != expected[name]:
            raise ModelError(f"line {number}: bad command {line.strip()!r}")
        if name == "W":
            values = [int(argument, 16) for argument in arguments]
        else:
            values = [int(argument) for argument in arguments]
        commands.append((number, name, values))
    return commands


def check_cell(number, port, start, end, count, seed):
    if not (0 <= port < 8 and start in (0, 1) and end in (0, 1) and 1 <= count <= 128 and 0 <= seed < 256):
        raise ModelError(f"line {number}: cell fields out of range")


def run(text, **options):
    """Run a stimulus and return the port reads in the order they leave."""
    block = Block(**options)
    block.power_up()
    for number, name, values in parse(text):
        if name == "W":
            hop, _, _, _ = block.write(values[0], values[1])
            if hop & 1:
                raise ModelError(f"line {number}: write to {values[0]:#04x} refused")
        elif name == "SWAP":
            block.swap()
        elif name == "C":
            check_cell(number, *values)
            port, start, end, count, seed = values
            block.offer(Cell(port, start, end, count, pattern_data(seed)))
        elif name == "I":
            block.run_core(values[0])
        elif name == "K":
            lane, enable = values
            if not 0 <= lane < LANES:
                raise ModelError(f"line {number}: no lane {lane}")
            block.mac.stopped[lane] = not enable
        elif name == "DRAIN":
            block.drain()

    if not block.core.idle():
        raise ModelError("stimulus ends with words still queued; end it with DRAIN")
    reads = []
    for cycle, port, words in block.leaving:
        if not any(carries_data(word) for word in words):
            raise ModelError(f"read of port {port} in cycle {cycle} carries no data word")
        reads.append((port, words))
    return reads


def format_expect(reads, header):
    lines = [f"# {header}"]
    for port, words in reads:
        lines.append("R " + str(port) + "".join(f" {word:034x}" for word in words))
    return "\n".join(lines) + "\n"
