import re
from pathlib import Path


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")


def lef_statements(text):
    text = re.sub(r"#[^\n]*", "", text)
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


# layers in order, sites, vias and macros of LEF files
def read_lefs(paths):
    library = {"layers": {}, "order": [], "sites": {}, "vias": {}, "macros": {}}
    for path in paths:
        scope = None
        name = None
        pin = None
        layer = None
        obstruction = False
        for words in lef_statements(read_text(path)):
            while words:
                keyword = words[0].upper()
                if keyword == "END" and scope and len(words) >= 2 and words[1] == name and pin is None and not obstruction:
                    scope = None
                    words = words[2:]
                    continue
                if scope is None:
                    if keyword == "LAYER" and len(words) >= 4 and words[2].upper() == "TYPE":
                        scope, name = "layer", words[1]
                        library["layers"][name] = {"type": words[3].upper(), "density": None}
                        library["order"].append(name)
                        words = words[4:]
                    elif keyword == "SITE" and len(words) >= 2:
                        scope, name = "site", words[1]
                        words = words[2:]
                    elif keyword == "VIA" and len(words) >= 2:
                        scope, name, layer = "via", words[1], None
                        library["vias"][name] = []
                        words = words[2:]
                    elif keyword == "MACRO" and len(words) >= 2:
                        scope, name, pin, layer, obstruction = "macro", words[1], None, None, False
                        library["macros"][name] = {"size": None, "class": None, "pins": {}}
                        words = words[2:]
                    elif keyword == "END" and len(words) >= 2:
                        words = words[2:]
                    else:
                        break
                    continue
                if scope == "layer":
                    if keyword == "DCCURRENTDENSITY" and len(words) >= 3 and words[1].upper() == "AVERAGE":
                        try:
                            library["layers"][name]["density"] = float(words[2])
                        except ValueError:
                            raise Unreadable(f"{path}: DCCURRENTDENSITY of {name} is a table, which is not read")
                elif scope == "site":
                    if keyword == "SIZE":
                        library["sites"][name] = (float(words[1]), float(words[3]))
                elif scope == "via":
                    if keyword == "LAYER":
                        layer = words[1]
                    elif keyword == "RECT" and layer:
                        library["vias"][name].append((layer, tuple(float(value) for value in words[1:5])))
                else:
                    macro = library["macros"][name]
                    if obstruction:
                        if keyword == "END":
                            obstruction = False
                            words = words[1:]
                            continue
                    elif pin:
                        if keyword == "END":
                            if len(words) >= 2 and words[1] == pin:
                                pin = None
                                words = words[2:]
                            else:
                                layer = None
                                words = words[1:]
                            continue
                        if keyword == "PORT":
                            words = words[1:]
                            continue
                        if keyword == "USE":
                            macro["pins"][pin]["use"] = words[1].upper()
                        elif keyword == "LAYER":
                            layer = words[1]
                        elif keyword == "RECT" and layer:
                            values = [value for value in words[1:] if value.upper() != "MASK"]
                            macro["pins"][pin]["shapes"].append((layer, tuple(float(value) for value in values[-4:])))
                    elif keyword == "PIN" and len(words) >= 2:
                        pin, layer = words[1], None
                        macro["pins"][pin] = {"use": "SIGNAL", "shapes": []}
                        words = words[2:]
                        continue
                    elif keyword == "OBS":
                        obstruction = True
                        words = words[1:]
                        continue
                    elif keyword == "CLASS":
                        macro["class"] = " ".join(words[1:]).upper()
                    elif keyword == "SIZE":
                        macro["size"] = (float(words[1]), float(words[3]))
                break
    return library


def transform(orient, x, y, width, height, box):
    x1, y1, x2, y2 = box
    points = []
    for px, py in ((x1, y1), (x2, y2)):
        points.append({
            "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
            "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
        }[orient])
    xs = [point[0] + x for point in points]
    ys = [point[1] + y for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


def section(text, name, required=True):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        if required:
            raise Unreadable(f"the DEF has no {name} section")
        return 0, ""
    return int(match.group(1)), match.group(2)


def statements(body):
    for statement in body.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


# units, die, rows and components of a DEF, with its text for the other sections
def read_def(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) < 2:
        raise Unreadable(f"{path}: DIEAREA is not read")
    design = {
        "path": path, "text": text, "scale": scale,
        "die": (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points)),
        "rows": [], "components": {},
    }
    for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)"
                             r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?", text, re.M):
        name, site, x, y, orient, across, up, step_x, step_y = match.groups()
        design["rows"].append({"site": site, "origin": (int(x) / scale, int(y) / scale),
                               "count": (int(across or 1), int(up or 1)),
                               "step": (int(step_x or 0) / scale, int(step_y or 0) / scale)})
    declared, body = section(text, "COMPONENTS")
    for statement in statements(body):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: unread component '{statement[:60]}'")
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "origin": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }
    if len(design["components"]) != declared:
        raise Unreadable(f"{path}: COMPONENTS declares {declared}, {len(design['components'])} read")
    return design


def component_box(component, macros):
    master = macros.get(component["master"])
    if master is None or master["size"] is None:
        raise Unreadable(f"no LEF size for {component['master']}")
    if component["origin"] is None:
        raise Unreadable(f"a {component['master']} is not placed")
    width, height = master["size"]
    x, y = component["origin"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def rows_box(design, sites):
    boxes = []
    for row in design["rows"]:
        if row["site"] not in sites:
            raise Unreadable(f"no LEF for the site {row['site']}")
        width, height = sites[row["site"]]
        across, up = row["count"]
        step_x, step_y = row["step"]
        x, y = row["origin"]
        right = x + (across - 1) * step_x + width if across > 1 else x + width
        top = y + (up - 1) * step_y + height if up > 1 else y + height
        boxes.append((x, y, right, top))
    if not boxes:
        raise Unreadable(f"{design['path']} has no rows")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def is_filler(macro):
    return (macro.get("class") or "").startswith("CORE SPACER")


def is_block(macro):
    return (macro.get("class") or "").startswith("BLOCK")
