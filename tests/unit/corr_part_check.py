"""Compare the first-block map of the partition testbench with the reference model."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import tracker_model as model  # noqa: E402


def main(path):
    width = 14
    samples = []
    cells = np.zeros((4, 8, 128), dtype=np.int64)
    with open(path) as dump:
        for line in dump:
            words = line.split()
            if words[0] == "shifts":
                prod_shift, mag_shift = int(words[1]), int(words[2])
                if len(words) > 3:
                    width = int(words[3])
            elif words[0] == "beat":
                samples.append([int(word) for word in words[1:]])
            elif words[0] == "cell":
                q, b, l, value = (int(word) for word in words[1:])
                cells[q, b, l] = value
    beats = np.array(samples, dtype=np.int64)
    want = model.correlate_block(beats[:, 0], beats[:, 1], beats[:, 2], beats[:, 3],
                                 prod_shift, mag_shift, width)
    wrong = np.argwhere(cells != want)
    for q, b, l in wrong[:10]:
        print("ERROR partition %d bin %d lag %d: %d, model %d" % (q, b, l, cells[q, b, l], want[q, b, l]))
    print("model comparison: %d of %d cells differ" % (len(wrong), cells.size))
    return 1 if len(wrong) else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
