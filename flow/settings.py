import re
from pathlib import Path


# the plain 'set name value' lines of a flow settings file
def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1].split()
        else:
            value = [value]
        parsed = []
        for word in value:
            try:
                parsed.append(float(word))
            except ValueError:
                parsed.append(word)
        settings[name] = parsed[0] if len(parsed) == 1 else parsed
    return settings
