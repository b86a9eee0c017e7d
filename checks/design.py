from checks import liberty, netlist
from checks.common import CannotRun


class Library:
    """Pin directions and bus spans of the kit's cells, the macros and the netlists' own modules."""

    def __init__(self, modules, corner="SS"):
        self.modules = modules
        self.cells = liberty.cells(corner)

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].direction.get(pin.split("[")[0])
        if cell in self.cells:
            pins = self.cells[cell]["pins"]
            found = pins.get(pin) or pins.get(pin.split("[")[0])
            return found["direction"] if found else None
        raise CannotRun(f"cell {cell} is neither in the kit's Liberty nor a module of the netlists")

    def span(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ranges.get(pin)
        found = self.cells.get(cell, {}).get("pins", {}).get(pin) or {}
        return tuple(found["span"]) if found.get("span") else None

    def is_module(self, cell):
        return cell in self.modules


def load(*paths, corner="SS"):
    modules = netlist.read(*paths)
    return modules, Library(modules, corner)
