#!/usr/bin/env python3
"""Rewrite a layout picture in place as a 256-colour palette PNG, about a tenth of its size.

The pictures that openroad's save_image writes are RGBA; runs/ keeps them with a palette. Needs
the Pillow package (python3-pil).
"""
import os
import sys

from PIL import Image

if len(sys.argv) != 2:
    sys.exit("usage: png_palette.py PICTURE.png")
path = sys.argv[1]
before = os.path.getsize(path)
picture = Image.open(path).convert("RGB")
picture.quantize(colors=256, method=Image.Quantize.MEDIANCUT).save(path, optimize=True)
print(f"png_palette: {path} {before} -> {os.path.getsize(path)} bytes, {picture.width} x {picture.height}")
