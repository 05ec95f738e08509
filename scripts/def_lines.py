# ============================================================================
# def_lines.py -- line-level reading of a DEF, shared by the layout reports
# ============================================================================
# cell_breakdown.py and region_usage.py read a DEF line by line. Outside any
# section they take the database units and the die, and a line such as
# "COMPONENTS 43124 ;" opens a section that "END COMPONENTS" closes;
# section_lines() walks a DEF so.
import re

NUMBER = re.compile(r"-?\d+")


def unescape(name):
    return name.replace("\\", "")


def closes(words, section):
    """True if the line's words end the section that is open."""
    return words[0] == "END" and len(words) > 1 and words[1] == section


def header_line(words, line, design):
    """Reads a line outside any section. UNITS and DIEAREA go into design
    ("units", and "die" in um as x0, y0, x1, y1); the name of the section
    that the line opens is returned, or None."""
    if words[0] == "UNITS":
        design["units"] = float(words[3])
    elif words[0] == "DIEAREA":
        design["die"] = [int(value) / design["units"] for value in NUMBER.findall(line)[:4]]
    elif len(words) == 3 and words[1].isdigit() and words[2] == ";":
        return words[0]
    return None


def section_lines(handle, design):
    """Walks the lines of a DEF. Yields (section, None, line) for the line
    that opens a section and (section, words, line) for each non-empty line
    inside it; UNITS and DIEAREA go into design."""
    section = None
    for line in handle:
        words = line.split()
        if not words:
            continue
        if closes(words, section):
            section = None
            continue
        if section is None:
            section = header_line(words, line, design)
            if section:
                yield section, None, line
            continue
        yield section, words, line
