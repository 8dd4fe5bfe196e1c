import pya

# Eight-bit colour without dithering keeps the layer colours and brings a 1600-pixel picture under
# half a megabyte. Dithered pixels do not compress.
image = pya.QImage(source)
if image.isNull():
    raise SystemExit(f"cannot read {source}")
if image.width() < 1200:
    raise SystemExit(f"{source} is {image.width()} pixels wide, under 1200")
flags = pya.Qt.ThresholdDither | pya.Qt.AvoidDither
if not image.convertToFormat(pya.QImage.Format_Indexed8, flags).save(target, "PNG"):
    raise SystemExit(f"cannot write {target}")
