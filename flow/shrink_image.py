# Scales a picture that the flow's final report wrote down to the given width, for the run records.
# klayout -zz -rd in_png=IN -rd out_png=OUT -rd width=N -r flow/shrink_image.py  (OUT ending .jpg is written as JPEG)
import pya

image = pya.QImage(in_png)
if image.isNull():
    raise RuntimeError("cannot read " + in_png)
scaled = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
kind = "JPG" if out_png.endswith(".jpg") else "PNG"
if not scaled.save(out_png, kind, 85 if kind == "JPG" else -1):
    raise RuntimeError("cannot write " + out_png)
print("%s: %d x %d" % (out_png, scaled.width(), scaled.height()))
