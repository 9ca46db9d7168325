# Scale a layout picture down for the documents, in 256 colours (klayout -zz -rd input=A -rd output=B -rd width=N -r THIS)
import pya

picture = pya.QImage(input)
small = picture.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
small = small.convertToFormat(pya.QImage.Format_Indexed8)
if not small.save(output, "PNG"):
    raise RuntimeError(f"cannot write {output}")
