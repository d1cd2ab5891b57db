class ChangeListError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# the hand-off's change list: "cell NAME MASTER PIN=NET ..." for each spare cell taken and "net NAME" for each
# net edited, names as the DEF gives them without its escapes
def read(path):
    cells = {}
    nets = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "cell" and len(words) >= 3 and all("=" in word for word in words[3:]):
                name = plain(words[1])
                if name in cells:
                    raise ChangeListError(f"{path} line {number}: {name} is listed twice")
                pins = {}
                for word in words[3:]:
                    pin, net = word.split("=", 1)
                    if not pin or not net or pin in pins:
                        raise ChangeListError(f"{path} line {number}: unparsed connection '{word}'")
                    pins[pin] = plain(net)
                cells[name] = (words[2], pins)
            elif words[0] == "net" and len(words) == 2:
                nets.append(plain(words[1]))
            else:
                raise ChangeListError(f"{path} line {number}: unparsed line '{line.strip()[:80]}'")
    if len(set(nets)) != len(nets):
        raise ChangeListError(f"{path} names a net twice")
    if not cells and not nets:
        raise ChangeListError(f"{path} lists no cell and no net")
    return cells, nets
