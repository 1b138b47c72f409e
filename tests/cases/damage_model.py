"""Write a damaged copy of a Liberty timing model, for the model check's fault case.

Adds a delay to every value of the cell_rise and cell_fall tables of one output
pin, so that its clock-to-output reads later than the block's.

    python3 damage_model.py IN.lib OUT.lib PIN DELAY_NS
"""
import re
import sys


def damage(text, pin, delay):
    start = text.find('pin("%s")' % pin)
    if start < 0:
        raise SystemExit("damage_model: no pin %s in the model" % pin)
    # The pin's group ends where its braces close
    depth = 0
    end = text.index("{", start)
    while True:
        char = text[end]
        depth += char == "{"
        depth -= char == "}"
        end += 1
        if depth == 0:
            break
    group = text[start:end]
    changed = [0]

    def shift_table(match):
        def shift_number(number):
            changed[0] += 1
            return "%.5f" % (float(number.group(0)) + delay)
        return re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", shift_number, match.group(0))

    group = re.sub(r"cell_(rise|fall)\([^)]*\)\s*\{\s*values\((.|\n)*?\);", lambda m: m.group(0).split("values", 1)[0]
                   + re.sub(r'"[^"]*"', shift_table, "values" + m.group(0).split("values", 1)[1]), group)
    if not changed[0]:
        raise SystemExit("damage_model: pin %s has no delay tables" % pin)
    print("damage_model: %d values of %s moved by %+.3f ns" % (changed[0], pin, delay))
    return text[:start] + group + text[end:]


def main():
    source, target, pin, delay = sys.argv[1:5]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(damage(text, pin, float(delay)))


if __name__ == "__main__":
    main()
