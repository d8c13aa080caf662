# PNG with a palette of 256 colours
#
# Run in KLayout: klayout -zz -r scripts/png_palette.py -rd source=IN.png -rd target=OUT.png

import sys

import pya

image = pya.QImage(source)
if image.isNull():
    sys.exit(f"png_palette: cannot read {source}")
if not image.convertToFormat(pya.QImage.Format_Indexed8).save(target, "PNG"):
    sys.exit(f"png_palette: cannot write {target}")
print(f"png_palette: wrote {target} ({image.width()} x {image.height()})")
