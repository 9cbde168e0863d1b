"""PNG of a placed or routed DEF for the run records: macros grey, scan flops blue, clock tree buffers red, other
buffers and inverters green, other logic orange, fill and taps light grey."""
import re
import struct
import sys
import zlib

FLOW_HOME, DEF, PNG = sys.argv[1:4]
LEF_DIR = FLOW_HOME + "/platforms/asap7/lef/"
LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_128x64.lef", "fakeregfile_64x64.lef", "fakeregfile_32x46.lef", "fakeram7_128x64.lef"]
WIDTH = 1600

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

scale = WIDTH / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
image = [bytearray(b"\xff\xff\xff" * WIDTH) for _ in range(height)]


def colour(name, master):
    if master.startswith("fake"):
        return (150, 150, 150)
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return (215, 215, 215)
    if name.startswith(("clkbuf", "clkload")):
        return (220, 30, 30)
    if master.startswith("SDFH") or master.startswith("DFF"):
        return (40, 80, 200)
    if master.startswith(("BUF", "INV", "HB")):
        return (40, 170, 60)
    return (235, 140, 40)


if not placed:
    sys.exit("layout_image: no placed components in " + DEF)
for name, master, x, y, orient in placed:
    if master not in sizes:
        sys.exit("layout_image: no LEF size for " + master)
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    x0 = int((float(x) / dbu - die[0]) * scale)
    x1 = max(x0 + 1, int((float(x) / dbu + w - die[0]) * scale))
    y0 = int((float(y) / dbu - die[1]) * scale)
    y1 = max(y0 + 1, int((float(y) / dbu + h - die[1]) * scale))
    pixel = bytes(colour(name, master))
    for row in range(max(0, height - y1), min(height, height - y0)):
        image[row][3 * max(0, x0):3 * min(WIDTH, x1)] = pixel * (min(WIDTH, x1) - max(0, x0))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


raw = b"".join(b"\x00" + bytes(row) for row in image)
with open(PNG, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"layout_image: {len(placed)} components drawn into {PNG}")
