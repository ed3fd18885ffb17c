"""Fixed list of fault operators for planted-fault runs."""
import re

# name: (pattern, replacement, files it applies to)
OPERATORS = {
    "eq_to_ne":        (r"==", "!=", "sv"),
    "ne_to_eq":        (r"!=", "==", "sv"),
    "and_to_or":       (r"&&", "||", "sv"),
    "or_to_and":       (r"\|\|", "&&", "sv"),
    "plus_to_minus":   (r"(?<=[\w)\]]) \+ (?=[\w(])", " - ", "sv"),
    "minus_to_plus":   (r"(?<=[\w)\]]) - (?=[\w(])", " + ", "sv"),
    "bit_one_to_zero": (r"1'b1", "1'b0", "sv"),
    "bit_zero_to_one": (r"1'b0", "1'b1", "sv"),
    "negate_if":       (r"\bif \((.*)\)(\s*(begin)?\s*)$", r"if (!(\1))\2", "sv"),
    "lpf_site_shift":  (r'(LOCATE COMP "[^"]+" SITE ")([A-Z]+)(\d+)(")', None, "lpf"),
    "lpf_iotype":      (r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25", "lpf"),
}


def applies(operator, text):
    pattern = OPERATORS[operator][0]
    if operator.startswith("lpf_") is False and text.lstrip().startswith("//"):
        return False
    return re.search(pattern, text) is not None


def mutate(operator, text):
    pattern, replacement, _ = OPERATORS[operator]
    if operator == "lpf_site_shift":
        def shift(m):
            return f"{m.group(1)}{m.group(2)}{int(m.group(3)) % 20 + 1}{m.group(4)}"
        return re.sub(pattern, shift, text, count=1)
    return re.sub(pattern, replacement, text, count=1)
