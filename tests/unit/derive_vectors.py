#!/usr/bin/env python3
"""Expected engine outputs of chained passes, from the unit vectors and the reference model."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import yamba_model as model  # noqa: E402

WIDTHS = (14, 15, 16)


def read_complex(path, width):
    with open(path) as handle:
        words = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
    re = np.array([model.sign_extend(word & 0xFFFF, 16) for word in words], dtype=np.int64)
    im = np.array([model.sign_extend(word >> 16, 16) for word in words], dtype=np.int64)
    for part in (re, im):
        model.check_range(part, width, path)
    return re, im


def write_complex(path, source, re, im):
    with open(path, "w") as handle:
        handle.write("// {} by tests/unit/derive_vectors.py\n".format(source))
        for a, b in zip(re, im):
            handle.write("{:08x}\n".format(((int(b) & 0xFFFF) << 16) | (int(a) & 0xFFFF)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    for width in WIDTHS:
        tag = "w{}".format(width)
        half_re, half_im = read_complex(os.path.join(args.cases, "code_l1_prn1_{}.hex".format(tag)), width)

        # the product pass has no result stream, so it is seen through the inverse pass after it
        y_re, y_im = read_complex(os.path.join(args.cases, "product_{}_out.hex".format(tag)), width)
        re, im = model.inverse_transform(y_re, y_im, width)
        write_complex(os.path.join(args.out, "product_inverse_{}.hex".format(tag)),
                      "inverse transform of product_{}_out.hex".format(tag), re, im)

        # whole bin, from the forward inputs
        for kind in ("tone", "random"):
            x_re, x_im = read_complex(os.path.join(args.cases, "fwd_{}_{}_in.hex".format(kind, tag)), width)
            x_re, x_im = model.forward_transform(x_re, x_im, width)
            f_re, f_im = read_complex(os.path.join(args.cases, "fwd_{}_{}_out.hex".format(kind, tag)), width)
            if not (np.array_equal(x_re, f_re) and np.array_equal(x_im, f_im)):
                raise SystemExit("model and fwd_{}_{}_out.hex disagree".format(kind, tag))
            y_re, y_im = model.code_product(x_re, x_im, half_re, half_im, width)
            re, im = model.inverse_transform(y_re, y_im, width)
            write_complex(os.path.join(args.out, "bin_{}_{}.hex".format(kind, tag)),
                          "correlation of fwd_{}_{}_in.hex with code_l1_prn1_{}.hex".format(kind, tag, tag),
                          re, im)
    return 0


if __name__ == "__main__":
    sys.exit(main())
