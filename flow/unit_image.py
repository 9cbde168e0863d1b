"""PNG of a placed or routed DEF with every cell coloured by the unit that owns it, and a legend below the die, so
the floorplan reads against the data flow. Usage: unit_image.py FLOW_HOME DEF PNG

Synthesis names only the registers after the RTL, so a logic cell takes its unit from the names of its nets, and
failing those from the cells it shares nets with."""
import collections
import re
import struct
import sys
import zlib

FLOW_HOME, DEF, PNG = sys.argv[1:4]
LEF_DIR = FLOW_HOME + "/platforms/asap7/lef/"
LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_128x64.lef", "fakeregfile_64x64.lef", "fakeregfile_32x46.lef", "fakeram7_128x64.lef"]
WIDTH = 1200

# Units in data-flow order, by the first level of the instance name
UNITS = [
    ("u_framer", "FRAMER", (230, 25, 75)),
    ("u_fft", "FFT", (245, 130, 48)),
    ("u_binmul", "BIN MULTIPLY", (255, 200, 0)),
    ("u_coef", "COEFFICIENT STORE", (128, 128, 0)),
    ("u_lockin", "LOCK-IN", (60, 180, 75)),
    ("u_fitter", "FITTER", (0, 130, 200)),
    ("u_ifft", "INVERSE FFT", (145, 30, 180)),
    ("u_output", "OUTPUT", (240, 50, 230)),
    ("u_regs", "REGISTERS", (70, 240, 240)),
    ("u_clock_mux", "CLOCK MUX AND RESETS", (0, 0, 0)),
]
MACRO = ("SRAM MACROS", (120, 120, 120))
OTHER = ("CLOCK TREE, TIES, UNASSIGNED", (200, 200, 200))
FILL = (235, 235, 235)

# 5 x 7 glyphs, one string of five columns' bits per row
GLYPHS = {
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001", "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001", "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110", "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100", "Z": "11111 00001 00010 00100 01000 10000 11111",
    "-": "00000 00000 00000 11111 00000 00000 00000", ",": "00000 00000 00000 00000 01100 00100 01000",
    " ": "00000 00000 00000 00000 00000 00000 00000",
}
SCALE = 2

sizes = {}
for name in LEFS:
    macro = None
    for line in open(LEF_DIR + name):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

text = open(DEF).read()
dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / dbu for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", components)
if not placed:
    sys.exit("unit_image: no placed components in " + DEF)

scale = WIDTH / (die[2] - die[0])
die_height = int((die[3] - die[1]) * scale) + 1
row_height = 7 * SCALE + 8
legend_height = 12 + row_height * ((len(UNITS) + 2 + 1) // 2)
height = die_height + legend_height
image = [bytearray(b"\xff\xff\xff" * WIDTH) for _ in range(height)]


def unit_of(name):
    plain = name.replace("\\", "")
    for prefix, _, _ in UNITS:
        if plain.startswith(prefix + ".") or plain.startswith(prefix + "/"):
            return prefix
    if plain.startswith(("u_reset_", "u_clock_mux")):
        return "u_clock_mux"
    return None


# Nets of each component, and the unit that each net's name gives
nets_text = text[text.index("\nNETS"):text.index("END NETS")]
component_nets = collections.defaultdict(list)
net_members = {}
net_unit = {}
for block in nets_text.split(";"):
    match = re.search(r"^\s*-\s+(\S+)", block, re.M)
    if not match:
        continue
    net = match.group(1)
    members = [component for component, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block) if component != "PIN"]
    if len(members) > 64:
        continue
    net_members[net] = members
    net_unit[net] = unit_of(net)
    for component in members:
        component_nets[component].append(net)

units = {}
for name, master, _, _, _ in placed:
    if master.startswith(("fake", "TAPCELL", "FILLER", "DECAP")):
        continue
    units[name] = unit_of(name)
for name in units:
    if units[name] is None:
        votes = collections.Counter(net_unit[net] for net in component_nets[name] if net_unit.get(net))
        if votes:
            units[name] = votes.most_common(1)[0][0]
for _ in range(4):
    guessed = {}
    for name, unit in units.items():
        if unit is not None:
            continue
        votes = collections.Counter(units.get(other) for net in component_nets[name] for other in net_members[net]
                                    if other != name and units.get(other))
        if votes:
            guessed[name] = votes.most_common(1)[0][0]
    if not guessed:
        break
    units.update(guessed)
unit_colour = {prefix: rgb for prefix, _, rgb in UNITS}


def colour(name, master):
    if master.startswith("fake"):
        return MACRO[1]
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return FILL
    if name.startswith(("clkbuf", "clkload")):
        return OTHER[1]
    unit = units.get(name)
    return unit_colour[unit] if unit else OTHER[1]


def box(x0, y0, x1, y1, rgb):
    pixel = bytes(rgb)
    for row in range(max(0, y0), min(height, y1)):
        image[row][3 * max(0, x0):3 * min(WIDTH, x1)] = pixel * (min(WIDTH, x1) - max(0, x0))


def write(x, y, label):
    for character in label:
        rows = GLYPHS[character].split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    box(x + column * SCALE, y + row * SCALE, x + (column + 1) * SCALE, y + (row + 1) * SCALE, (0, 0, 0))
        x += 6 * SCALE


# Macros and fill first, so that cells draw over the rows' fill
order = sorted(placed, key=lambda item: 0 if item[1].startswith(("fake", "TAPCELL", "FILLER", "DECAP")) else 1)
for name, master, x, y, orient in order:
    if master not in sizes:
        sys.exit("unit_image: no LEF size for " + master)
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    x0 = int((float(x) / dbu - die[0]) * scale)
    x1 = max(x0 + 1, int((float(x) / dbu + w - die[0]) * scale))
    y0 = int((float(y) / dbu - die[1]) * scale)
    y1 = max(y0 + 1, int((float(y) / dbu + h - die[1]) * scale))
    box(x0, die_height - y1, x1, die_height - y0, colour(name, master))

# Die outline and legend
box(0, 0, WIDTH, 1, (0, 0, 0))
box(0, die_height - 1, WIDTH, die_height, (0, 0, 0))
box(0, 0, 1, die_height, (0, 0, 0))
box(WIDTH - 1, 0, WIDTH, die_height, (0, 0, 0))
entries = [(label, rgb) for _, label, rgb in UNITS] + [MACRO, OTHER]
for index, (label, rgb) in enumerate(entries):
    x = 10 + (index % 2) * (WIDTH // 2)
    y = die_height + 12 + (index // 2) * row_height
    box(x, y, x + 7 * SCALE, y + 7 * SCALE, rgb)
    write(x + 7 * SCALE + 8, y, label)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


raw = b"".join(b"\x00" + bytes(row) for row in image)
with open(PNG, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"unit_image: {len(placed)} components drawn into {PNG}")
