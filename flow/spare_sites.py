# Spare cluster sites

import re
import sys

import numpy as np

def_file, lef_file, macro_lef_file, sites_file = sys.argv[1:5]
clusters = 128
reach = 200.0
near = 100.0
grid = 20.0
bin_size = 10.0
mouth_depth = 80.0
mouth_side = 60.0


# Read cell sizes from the LEFs
def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


sizes = read_sizes([lef_file, macro_lef_file])

# Read the placed cells of the layout
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
core = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
die = [float(value) / units for value in core.groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
component = re.compile(r"^\s*- (\S+) (\S+)(.*?);", re.M | re.S)
placed = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
logic = []
macros = []
for name, master, rest in component.findall(section):
    where = placed.search(rest)
    if not where:
        continue
    x, y = float(where.group(1)) / units, float(where.group(2)) / units
    width, height = sizes[master]
    if where.group(3) in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master.startswith("sky130_sram"):
        macros.append((x, y, x + width, y + height))
    elif not re.search(r"__(decap|fill|tapvpwrvgnd)_", master):
        logic.append((x + width / 2, y + height / 2))
cells = np.array(logic)
print(f"spare sites: {len(cells)} placed logic cells, {len(macros)} macros")

# Find the macro strip and its channels
macros.sort()
strip_south = min(box[1] for box in macros)
strip_north = max(box[3] for box in macros)
gaps = [(macros[k][2], macros[k + 1][0]) for k in range(len(macros) - 1)]
channel_width = sorted(right - left for left, right in gaps)[len(gaps) // 2]
channels = [(macros[0][0] - channel_width, macros[0][0])] + gaps
channels.append((macros[-1][2], macros[-1][2] + channel_width))


# Candidate sites: on the grid, clear of the macros and the channel mouths
def allowed(x, y):
    for left, bottom, right, top in macros:
        if left - 2 <= x <= right + 2 and bottom - 2 <= y <= top + 2:
            return False
    for left, right in channels:
        if left - mouth_side <= x <= right + mouth_side:
            if abs(y - strip_south) <= mouth_depth or abs(y - strip_north) <= mouth_depth:
                return False
    return True


lowest = cells[:, 1].min() - 5.0
candidates = np.array([(x, y)
                       for x in np.arange(die[0] + grid, die[2], grid)
                       for y in np.arange(die[1] + grid, die[3], grid)
                       if y >= lowest and allowed(x, y)])
print(f"spare sites: {len(candidates)} candidate sites")

# Weigh the cells in small bins
keys, weights = np.unique(np.floor(cells / bin_size).astype(int), axis=0, return_counts=True)
bins = (keys + 0.5) * bin_size


# Pick sites one at a time, each where it brings the most bins within the
# radius that no site reaches yet
def pick(radius, open_bins, count, chosen):
    while len(chosen) < count and open_bins.any():
        best, best_gain = -1, 0
        targets = bins[open_bins]
        target_weights = weights[open_bins]
        for start in range(0, len(candidates), 1000):
            block = candidates[start:start + 1000]
            inside = ((block[:, None, 0] - targets[None, :, 0]) ** 2
                      + (block[:, None, 1] - targets[None, :, 1]) ** 2) <= radius * radius
            gain = inside @ target_weights
            index = int(gain.argmax())
            if gain[index] > best_gain:
                best, best_gain = start + index, gain[index]
        site = candidates[best]
        chosen.append(site)
        open_bins &= ((bins[:, 0] - site[0]) ** 2 + (bins[:, 1] - site[1]) ** 2) > radius * radius
    return chosen


def nearest(sites):
    sites = np.array(sites)
    distance = np.full(len(cells), np.inf)
    for site in sites:
        distance = np.minimum(distance, np.hypot(cells[:, 0] - site[0], cells[:, 1] - site[1]))
    return distance


# Cover every cell within the reach, then add clusters where logic is densest
sites = pick(reach - bin_size, np.ones(len(bins), bool), clusters, [])
covering = len(sites)
if covering > clusters:
    sys.exit(f"spare sites: {covering} clusters needed to cover the logic, more than {clusters}")
distance = nearest(sites)
print(f"spare sites: {covering} clusters bring every cell within {distance.max():.1f} um")
near_open = np.ones(len(bins), bool)
for site in sites:
    near_open &= ((bins[:, 0] - site[0]) ** 2 + (bins[:, 1] - site[1]) ** 2) > near * near
sites = pick(near, near_open, clusters, sites)
while len(sites) < clusters:
    sys.exit("spare sites: no site is left that brings logic nearer")
distance = nearest(sites)
print(f"spare sites: {len(sites)} clusters, farthest cell {distance.max():.1f} um, "
      f"{np.mean(distance <= near) * 100:.1f}% of cells within {near:.0f} um")

# Number the clusters from west to east
sites.sort(key=lambda site: (round(site[0], 3), round(site[1], 3)))
with open(sites_file, "w") as stream:
    stream.write(f"# cluster x_um y_um, {covering} of them cover the logic within {reach:.0f} um\n")
    for number, site in enumerate(sites):
        stream.write(f"{number:03d} {site[0]:.2f} {site[1]:.2f}\n")
print(f"spare sites: {sites_file}")
