from pathlib import Path

FLAG_TLAST = 1
FLAG_DONT_CARE = 2


class CaseFormatError(ValueError):
    pass


def _lines(path, digits):
    text = Path(path).read_text()
    lines = text.splitlines()
    if not lines:
        raise CaseFormatError(f"{path}: empty file")
    header = lines[0].strip()
    if len(header) != 8:
        raise CaseFormatError(f"{path}:1: count must be 8 hex digits")
    try:
        count = int(header, 16)
    except ValueError:
        raise CaseFormatError(f"{path}:1: bad count {header!r}") from None
    body = lines[1:]
    if len(body) != count:
        raise CaseFormatError(f"{path}: count {count} but {len(body)} word lines")
    values = []
    for number, line in enumerate(body, start=2):
        line = line.strip()
        if len(line) != digits:
            raise CaseFormatError(f"{path}:{number}: expected {digits} hex digits, got {len(line)}")
        try:
            values.append(int(line, 16))
        except ValueError:
            raise CaseFormatError(f"{path}:{number}: not hex: {line!r}") from None
    return values


def _write(path, values, digits):
    Path(path).write_text(f"{len(values):08x}\n" + "".join(f"{value:0{digits}x}\n" for value in values))


# INPUT WORDS

def write_inputs(path, words, idle=0):
    """Write NAME.in.hex.

    The first line is the word count in 8 hex digits. Each word follows on a
    line of 35 hex digits: the idle fft_clk cycles before the word is offered
    (8 bits), flags (4 bits, bit 0 tlast) and tdata (128 bits). `idle` is one
    count for every word or a list.
    """
    if isinstance(idle, int):
        idle = [idle] * len(words)
    if len(idle) != len(words):
        raise ValueError("one idle count per word")
    values = []
    for (tdata, tlast), gap in zip(words, idle):
        if not 0 <= gap <= 255:
            raise ValueError(f"idle count {gap} outside 0 to 255")
        if not 0 <= tdata < 1 << 128:
            raise ValueError("tdata outside 128 bits")
        values.append((gap << 132) | ((FLAG_TLAST if tlast else 0) << 128) | tdata)
    _write(path, values, 35)


def read_inputs(path):
    """Return a list of (idle, tdata, tlast)."""
    words = []
    for value in _lines(path, 35):
        flags = (value >> 128) & 0xF
        if flags & ~FLAG_TLAST:
            raise CaseFormatError(f"{path}: reserved input flag set")
        words.append((value >> 132, value & ((1 << 128) - 1), flags & FLAG_TLAST))
    return words


# OUTPUT WORDS

def write_outputs(path, words):
    """Write NAME.out.hex from (tdata, tlast) or (tdata, tlast, care) words.

    After the count line each word takes 65 hex digits: flags (4 bits, bit 0
    tlast, bit 1 not compared) and tdata (256 bits).
    """
    values = []
    for word in words:
        tdata, tlast = word[0], word[1]
        care = word[2] if len(word) > 2 else True
        if not 0 <= tdata < 1 << 256:
            raise ValueError("tdata outside 256 bits")
        flags = (FLAG_TLAST if tlast else 0) | (0 if care else FLAG_DONT_CARE)
        values.append((flags << 256) | tdata)
    _write(path, values, 65)


def read_outputs(path):
    """Return a list of (tdata, tlast, care)."""
    words = []
    for value in _lines(path, 65):
        flags = value >> 256
        if flags & ~(FLAG_TLAST | FLAG_DONT_CARE):
            raise CaseFormatError(f"{path}: reserved output flag set")
        words.append((value & ((1 << 256) - 1), flags & FLAG_TLAST, not flags & FLAG_DONT_CARE))
    return words


# WHOLE CASES

def write_case(stem, inputs, outputs, idle=0):
    """Write STEM.in.hex and STEM.out.hex."""
    stem = str(stem)
    write_inputs(stem + ".in.hex", inputs, idle)
    write_outputs(stem + ".out.hex", outputs)


def read_case(stem):
    stem = str(stem)
    return read_inputs(stem + ".in.hex"), read_outputs(stem + ".out.hex")
