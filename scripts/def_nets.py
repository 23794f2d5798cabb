# Routed layers of each net in a DEF
import re


def net_entries(path):
    """Yield (name, text) for each entry of the NETS section."""
    inside = False
    entry = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if re.match(r"^NETS \d+ ;", line):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            entry.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(entry)
                entry = []
                match = re.match(r"\s*-\s+(\S+)", text)
                if match:
                    yield match.group(1).replace("\\", ""), text


def routed_layers(text):
    """Metal and cut layers of a net's routing, vias named VIAnm by the layers they join."""
    layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d)", text))
    for lower, upper in re.findall(r"\bVIA(\d)(\d)\b", text):
        layers.update({"M" + lower, "V" + lower, "M" + upper})
    return layers
