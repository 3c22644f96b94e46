import re
import sys

GROUPS = [
    ("``smp_i_*``", "clk", "input", re.compile(r"smp_i_")),
    ("``smp_o_*``", "clk", "output", re.compile(r"smp_o_")),
    ("``rst_n``", "clk", "input", re.compile(r"rst_n$")),
    ("``rst_n``", "aclk", "input", re.compile(r"rst_n$")),
    ("``aresetn``, AXI inputs", "aclk", "input", re.compile(r"aresetn$|s_axi_")),
    ("AXI outputs", "aclk", "output", re.compile(r"s_axi_")),
]

# loads of the port budgets in functional mode, in fF
LOADS = {"clk": 4.0, "aclk": 10.0}


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def groups(text, keyword):
    for match in re.finditer(keyword + r'\s*\(([^)]*)\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1).strip().strip('"'), text[match.end():position - 1]


def interpolate(index, values, load):
    for lower in range(len(index) - 1):
        if load <= index[lower + 1] or lower == len(index) - 2:
            share = (load - index[lower]) / (index[lower + 1] - index[lower])
            return values[lower] + share * (values[lower + 1] - values[lower])


def arcs(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    figures = {}
    for name, pin in groups(text, r"\bpin"):
        direction = re.search(r"direction\s*:\s*(\w+)", pin).group(1)
        for _, timing in groups(pin, r"\btiming"):
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing).group(1)
            if not related:
                continue
            clock = related.group(1)
            if kind in ("setup_rising", "hold_rising"):
                values = [max(numbers(re.search(r'values\s*\(\s*"([^"]*)"', body).group(1)))
                          for header, body in groups(timing, r"\w+_constraint")]
                figures.setdefault((name, direction, clock, kind), []).extend(values)
            elif kind == "rising_edge":
                for header, body in groups(timing, r"cell_(?:rise|fall)"):
                    index = numbers(re.search(r'index_1\s*\(\s*"([^"]*)"', body).group(1))
                    values = numbers(re.search(r'values\s*\(\s*"([^"]*)"', body).group(1))
                    delay = interpolate(index, values, LOADS[clock])
                    figures.setdefault((name, direction, clock, kind), []).append(delay)
    return figures


def span(figures, pattern, direction, clock, kind, worst):
    values = [value for (name, pin_direction, related, arc), found in figures.items()
              if pattern.match(name) and pin_direction == direction and related == clock and arc == kind
              for value in found]
    if not values:
        raise SystemExit(f"no {kind} arc for {pattern.pattern} against {clock}")
    if worst:
        return f"{max(values):.1f}"
    return f"{min(values):.1f} to {max(values):.1f}"


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: port_timing_table.py SLOW_LIB FAST_LIB")
    corners = [arcs(path) for path in sys.argv[1:]]
    rows = []
    for ports, clock, direction, pattern in GROUPS:
        if direction == "input":
            for kind, label in (("setup_rising", "setup"), ("hold_rising", "hold")):
                rows.append([ports, clock, label] + [span(figures, pattern, direction, clock, kind, True)
                                                     for figures in corners])
        else:
            label = f"clock to output, {LOADS[clock]:.0f} fF"
            rows.append([ports, clock, label] + [span(figures, pattern, direction, clock, "rising_edge", False)
                                                 for figures in corners])
    header = ["ports", "clock", "figure", "SS", "FF"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
