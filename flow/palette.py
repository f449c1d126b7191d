import sys

import pya

# Run by klayout -zz with -rd image=FILE. The picture is rewritten in place with a palette of
# 256 colours, which brings a picture of dense routing to about a third of its size.
picture = pya.QImage(image)
if picture.isNull():
    print("palette: %s is not a readable picture" % image, file=sys.stderr)
    sys.exit(1)
if not picture.convertToFormat(pya.QImage.Format_Indexed8).save(image, "PNG"):
    print("palette: %s could not be written" % image, file=sys.stderr)
    sys.exit(1)
