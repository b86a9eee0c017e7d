import gzip
import re

from checks.common import CannotRun, PLATFORM

KIT_LEFS = [f"{PLATFORM}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
MACRO_LEFS = [f"{PLATFORM}/lef/fakeram7_256x32.lef", f"{PLATFORM}/lef/fakeregfile_64x64.lef"]
ROTATED = {"W", "E", "FW", "FE"}


def _text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as stream:
        return stream.read()


def lef_sizes(*paths):
    """Width and height in um, and class, of each macro of the LEF files."""
    sizes = {}
    for path in paths:
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", _text(path), re.M | re.S):
            size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
            kind = re.search(r"\bCLASS\s+([^;]+);", body)
            if size:
                sizes[name] = (float(size[1]), float(size[2]), kind[1].strip() if kind else "")
    if not sizes:
        raise CannotRun(f"no MACRO with a SIZE in {', '.join(map(str, paths))}")
    return sizes


class Def:
    def __init__(self, path):
        text = _text(path)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
        if not units or not die:
            raise CannotRun(f"{path} has no UNITS or DIEAREA line")
        self.scale = int(units[1])
        points = [tuple(int(value) / self.scale for value in pair) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die[1])]
        self.die = (min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points))
        self.rows = []
        for site, x, y, orient, count_x, count_y, step_x, step_y in re.findall(
                r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            self.rows.append((site, int(x) / self.scale, int(y) / self.scale, int(count_x), int(count_y),
                              int(step_x) / self.scale, int(step_y) / self.scale))
        section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
        if not section:
            raise CannotRun(f"{path} has no COMPONENTS section")
        self.components = []
        for name, master, rest in re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section[2], re.M | re.S):
            placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            where = (int(placed[2]) / self.scale, int(placed[3]) / self.scale, placed[4]) if placed else None
            self.components.append((name.replace("\\", ""), master, where))
        if len(self.components) != int(section[1]):
            raise CannotRun(f"{path}: {len(self.components)} components read of {section[1]} declared")

    def row_area(self, site_widths):
        """Area of the rows in um2, from each site's height as the row's step."""
        area = 0.0
        for site, _, _, count_x, count_y, _, _ in self.rows:
            if site not in site_widths:
                raise CannotRun(f"row site {site} has no size")
            width, height = site_widths[site]
            area += count_x * count_y * width * height
        return area


def site_sizes(path):
    sizes = {}
    for name, body in re.findall(r"^\s*SITE\s+(\S+)(.*?)^\s*END\s+\1\b", _text(path), re.M | re.S):
        size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
        if size:
            sizes[name] = (float(size[1]), float(size[2]))
    return sizes


def footprint(width, height, orientation):
    return (height, width) if orientation in ROTATED else (width, height)
