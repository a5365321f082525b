"""Centres of the spare-cell clusters, chosen on the globally placed logic"""

import argparse
import json

import numpy as np


def diamond(radius):
    size = 2 * radius + 1
    offsets = np.abs(np.arange(size) - radius)
    return (offsets[:, None] + offsets[None, :] <= radius).astype(float)


def convolve(grid, kernel):
    rows = grid.shape[0] + kernel.shape[0] - 1
    columns = grid.shape[1] + kernel.shape[1] - 1
    product = np.fft.irfft2(np.fft.rfft2(grid, (rows, columns)) * np.fft.rfft2(kernel, (rows, columns)),
                            (rows, columns))
    radius = kernel.shape[0] // 2
    return np.rint(product[radius:radius + grid.shape[0], radius:radius + grid.shape[1]])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="JSON: core box, blocked boxes and logic cell centres, in um")
    parser.add_argument("--cover", type=float, required=True, help="cover distance of a cluster centre, um")
    parser.add_argument("--load", type=int, required=True, help="logic cells that one cluster serves at most")
    parser.add_argument("--count", type=int, required=True, help="clusters to place")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.layout) as handle:
        layout = json.load(handle)
    x_min, y_min, x_max, y_max = layout["core"]
    cells = np.array(layout["cells"], dtype=float)
    capacity = arguments.load

    # Global placement lets cells overlap the macros. Legalization takes each to the nearest free edge, so it is
    # counted there.
    boxes = np.array(layout["blocked"], dtype=float).reshape(-1, 4)

    def blocked(x, y):
        return bool(np.any((x > boxes[:, 0]) & (x < boxes[:, 2]) & (y > boxes[:, 1]) & (y < boxes[:, 3])))

    for index, (x, y) in enumerate(cells):
        if not blocked(x, y):
            continue
        moves = []
        for box in boxes:
            if box[0] < x < box[2]:
                moves += [(x, box[1]), (x, box[3])]
            if box[1] < y < box[3]:
                moves += [(box[0], y), (box[2], y)]
        moves = [move for move in moves if not blocked(*move) and x_min <= move[0] <= x_max and y_min <= move[1] <= y_max]
        if moves:
            cells[index] = min(moves, key=lambda move: abs(move[0] - x) + abs(move[1] - y))

    # One bin a micron
    step = 1.0
    columns = int(np.ceil((x_max - x_min) / step))
    rows = int(np.ceil((y_max - y_min) / step))
    cell_column = np.clip(((cells[:, 0] - x_min) / step).astype(int), 0, columns - 1)
    cell_row = np.clip(((cells[:, 1] - y_min) / step).astype(int), 0, rows - 1)

    # A centre lies in the rows, off the blocked boxes
    allowed = np.ones((columns, rows), dtype=bool)
    centres_x = x_min + (np.arange(columns) + 0.5) * step
    centres_y = y_min + (np.arange(rows) + 0.5) * step
    for box in layout["blocked"]:
        inside_x = (centres_x >= box[0]) & (centres_x <= box[2])
        inside_y = (centres_y >= box[1]) & (centres_y <= box[3])
        allowed[np.ix_(inside_x, inside_y)] = False

    radius = int(np.floor(arguments.cover / step))
    kernel = diamond(radius)
    grid_columns, grid_rows = np.meshgrid(np.arange(columns), np.arange(rows), indexing="ij")
    owner = np.full(len(cells), -1)
    sites = []
    while (owner < 0).any():
        grid = np.zeros((columns, rows))
        free = owner < 0
        np.add.at(grid, (cell_column[free], cell_row[free]), 1.0)
        within = convolve(grid, kernel)

        # The free cell with the fewest free cells around it is served first, by the place within its reach that
        # serves the most. Taking the densest place first left stragglers between full clusters, and the cover of
        # one placement took 91 clusters where this takes 82.
        free_cells = np.flatnonzero(free)
        lonely = free_cells[np.argmin(within[cell_column[free_cells], cell_row[free_cells]])]
        around = np.abs(grid_columns - cell_column[lonely]) + np.abs(grid_rows - cell_row[lonely]) <= radius
        reach = np.where(allowed & around, np.minimum(within, capacity), -1.0)
        column, row = np.unravel_index(np.argmax(reach), reach.shape)
        if reach[column, row] <= 0:
            raise SystemExit(f"a logic cell at {cells[lonely][0]:.1f}, {cells[lonely][1]:.1f} um lies beyond "
                             f"{arguments.cover} um of any allowed centre")

        # Cells are counted by their bins, so that every cell counted is served
        distance = np.abs(cell_column - column) + np.abs(cell_row - row)
        candidates = np.flatnonzero(free & (distance <= radius))
        nearest = candidates[np.argsort(distance[candidates], kind="stable")[:capacity]]
        owner[nearest] = len(sites)
        sites.append((column, row))

    # The greedy choice leaves clusters that serve a few cells the others could take. Such a cluster goes where
    # each of its cells finds another within reach that has room, smallest first.
    kept = list(range(len(sites)))
    for site in sorted(kept, key=lambda site: (np.count_nonzero(owner == site), site)):
        others = [other for other in kept if other != site]
        cells_of_site = np.flatnonzero(owner == site)
        load = {other: np.count_nonzero(owner == other) for other in others}
        moves = {}
        for cell in cells_of_site:
            choices = sorted((abs(cell_column[cell] - sites[other][0]) + abs(cell_row[cell] - sites[other][1]), other)
                             for other in others)
            target = next((other for distance, other in choices if distance <= radius and load[other] < capacity),
                          None)
            if target is None:
                break
            moves[cell] = target
            load[target] += 1
        if len(moves) == len(cells_of_site):
            for cell, target in moves.items():
                owner[cell] = target
            kept.remove(site)

    # The plan fixes the number of clusters. Those beyond the cover go one at a time to the logic cell that lies
    # farthest from every cluster, which shortens the longest reach first.
    if len(kept) > arguments.count:
        raise SystemExit(f"the cover takes {len(kept)} clusters, more than the {arguments.count} planned")
    centres = [sites[site] for site in kept]
    while len(centres) < arguments.count:
        distance = np.min([np.abs(cell_column - column) + np.abs(cell_row - row) for column, row in centres], axis=0)
        farthest = np.argsort(distance, kind="stable")[::-1]
        cell = next((cell for cell in farthest if allowed[cell_column[cell], cell_row[cell]]), None)
        if cell is None:
            raise SystemExit("no allowed place is left for another cluster")
        centres.append((cell_column[cell], cell_row[cell]))
    served = np.argmin([np.abs(cell_column - column) + np.abs(cell_row - row) for column, row in centres], axis=0)
    longest = np.max(np.min([np.abs(cell_column - column) + np.abs(cell_row - row) for column, row in centres],
                            axis=0)) * step

    with open(arguments.output, "w") as handle:
        for index, (column, row) in enumerate(centres):
            handle.write(f"{centres_x[column]:.3f} {centres_y[row]:.3f} {np.count_nonzero(served == index)}\n")
    print(f"Spare clusters: {len(centres)}, {len(kept)} of them to cover {len(cells)} logic cells within "
          f"{arguments.cover} um at {capacity} cells each, the longest reach {longest:.1f} um from a centre")


if __name__ == "__main__":
    main()
