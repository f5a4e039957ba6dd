# Change lists of metal-only changes against a netlist

import re
from pathlib import Path

SPARE_CELL = re.compile(r"^spare_(\d+)_(\w+?)_(\d+)$")
SPARE_TIE = re.compile(r"^spare_(\d+)_tie(hi|lo)x1_\d+$")


def plain(name):
    return name.replace("\\", "").strip()


def split_pin(text):
    cut = text.rfind("/")
    if cut < 1:
        return None
    return plain(text[:cut]), text[cut + 1:]


class ChangeLists:
    """The pin moves of one or more change lists, the last statement on a pin winning."""

    def __init__(self, paths):
        self.paths = [str(path) for path in paths]
        self.moves = {}
        self.swaps = []
        self.problems = []
        for path in self.paths:
            for number, line in enumerate(Path(path).read_text().splitlines(), 1):
                words = line.split("#")[0].split()
                if not words:
                    continue
                where = f"{path}:{number}"
                verb = words[0]
                pin = split_pin(words[1]) if len(words) > 1 else None
                if verb == "swap" and len(words) == 2 and words[1].isdigit():
                    self.swaps.append((int(words[1]), where))
                elif verb == "connect" and len(words) == 3 and pin:
                    target = split_pin(words[2])
                    self.moves[pin] = ("pin", target, where) if target else ("net", plain(words[2]), where)
                elif verb == "tie" and len(words) == 3 and pin and words[2] in ("high", "low"):
                    self.moves[pin] = ("tie", words[2], where)
                elif verb == "disconnect" and len(words) == 2 and pin:
                    self.moves[pin] = ("open", None, where)
                else:
                    self.problems.append(f"{where}: cannot read '{line.strip()}'")

    def moved(self, name, pin):
        return (name, pin) in self.moves

    def takes(self, load, name, pin, net):
        """Tell whether a list moves the load onto the output pin of cell name, whose net is net."""
        kind, target, _ = self.moves.get(tuple(load), (None, None, None))
        if kind == "pin":
            return target == (name, pin)
        if kind == "net":
            return target == net
        if kind == "tie":
            match = SPARE_TIE.match(name)
            return bool(match) and match.group(2) == ("hi" if target == "high" else "lo")
        return False

    def named_spares(self):
        """Give the spares that a statement names, on either side."""
        names = set()
        for (name, _), (kind, target, _) in self.moves.items():
            if SPARE_CELL.match(name):
                names.add(name)
            if kind == "pin" and SPARE_CELL.match(target[0]):
                names.add(target[0])
        return names

    def judge(self, net_of, driver_of, loads_of, is_output):
        """Compare the netlist with the lists.

        net_of(name, pin) gives a pin's net or None, driver_of(net) its
        driving (name, pin), loads_of(net) its input pins and
        is_output(name, pin) the pin's direction. Gives the spares in use as
        {name: {output pin: (net, loads)}} and a list of problems. A spare
        in use that no list names is left to the checks of unused spares,
        which fail on it.
        """
        problems = list(self.problems)
        used = {}

        # Check that each moved pin ends where its statement puts it
        for (name, pin), (kind, target, where) in self.moves.items():
            try:
                net = net_of(name, pin)
            except KeyError:
                problems.append(f"{where}: no cell {name}")
                continue
            if kind == "net" and net != target:
                problems.append(f"{where}: {name}/{pin} is on {net}, the list moves it to {target}")
            elif kind == "pin":
                try:
                    wanted = net_of(*target)
                except KeyError:
                    problems.append(f"{where}: no cell {target[0]}")
                    continue
                if net is None or net != wanted:
                    problems.append(f"{where}: {name}/{pin} is on {net}, the list joins it to "
                                    f"{target[0]}/{target[1]} on {wanted or 'no net'}")
            elif kind == "tie":
                driver = driver_of(net) if net else None
                match = SPARE_TIE.match(driver[0]) if driver else None
                if not match or match.group(2) != ("hi" if target == "high" else "lo"):
                    source = "/".join(driver) if driver else "no driver"
                    problems.append(f"{where}: {name}/{pin} is on {net} from {source}, the list ties it {target} "
                                    f"from a spare tie cell")
                elif net is not None:
                    used[driver[0]] = None
            elif kind == "open" and net is not None and loads_of(net):
                problems.append(f"{where}: {name}/{pin} still drives {len(loads_of(net))} loads")

        # List what each spare in use drives
        for name in sorted(self.named_spares() | set(used)):
            outputs = {}
            for pin in ("Y", "QN", "Q", "H", "L"):
                try:
                    net = net_of(name, pin)
                except KeyError:
                    break
                if net is None or not is_output(name, pin):
                    continue
                outputs[pin] = (net, loads_of(net))
            used[name] = outputs
        return used, problems
