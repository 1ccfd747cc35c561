"""Clock figures of the hand-off timing models, for the integration notes.

For each model (build/views/REVISION/mouflon_trk__MODE_CORNER.lib) and each clock pin, prints the
insertion as the earliest and latest clock tree path at the smallest input slew, over both edges,
and the minimum period. Stops on a model or a figure that is missing.

usage: python3 scripts/model_figures.py build/views/a build/views/b
"""
import glob
import os
import re
import sys


def pin_blocks(text):
    """Yields (pin name, body) of each pin group, by brace matching."""
    for match in re.finditer(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', text):
        depth = 1
        index = match.end()
        while depth:
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index]


def first_values(timing):
    return [float(values.split(',')[0])
            for values in re.findall(r'cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\("([^"]+)"\)', timing)]


def figures(path):
    text = open(path).read()
    result = {}
    for name, body in pin_blocks(text):
        if name not in ('clk_dsp', 'clk_sys'):
            continue
        early, late, period = [], [], None
        for timing in re.split(r'timing\s*\(\s*\)\s*\{', body)[1:]:
            kind = re.search(r'timing_type\s*:\s*(\w+)', timing)
            if not kind:
                continue
            if kind.group(1) == 'min_clock_tree_path':
                early += first_values(timing)
            elif kind.group(1) == 'max_clock_tree_path':
                late += first_values(timing)
            elif kind.group(1) == 'minimum_period':
                period = float(re.search(r'values\("([^"]+)"\)', timing).group(1))
        if not early or not late or period is None:
            sys.exit(f'{path}: {name} lacks a clock tree path or a minimum period')
        result[name] = (min(early), max(late), period)
    for name in ('clk_dsp', 'clk_sys'):
        if name not in result:
            sys.exit(f'{path}: no pin {name}')
    return result


def main(folders):
    if not folders:
        sys.exit(__doc__)
    print('revision mode corner: clk_dsp insertion, minimum period; clk_sys insertion, minimum period (ns)')
    for folder in folders:
        paths = sorted(glob.glob(os.path.join(folder, 'mouflon_trk__*.lib')))
        if len(paths) != 6:
            sys.exit(f'{folder}: {len(paths)} models, not 6')
        for path in paths:
            mode, corner = re.match(r'mouflon_trk__(\w+?)_(\w+_\w+_\w+)\.lib', os.path.basename(path)).groups()
            clocks = figures(path)
            dsp, sys_ = clocks['clk_dsp'], clocks['clk_sys']
            print(f'{os.path.basename(folder.rstrip("/"))} {mode} {corner}: '
                  f'{dsp[0]:.2f} to {dsp[1]:.2f}, {dsp[2]:.2f}; {sys_[0]:.2f} to {sys_[1]:.2f}, {sys_[2]:.2f}')


if __name__ == '__main__':
    main(sys.argv[1:])
