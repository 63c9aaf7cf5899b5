import re
from pathlib import Path


# the plain 'set name value' lines of flow settings files, a later file's over an earlier one's
def read_settings(paths):
    if isinstance(paths, (str, Path)):
        paths = [paths]
    settings = {}
    for path in paths:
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
