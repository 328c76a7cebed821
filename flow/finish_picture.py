# Picture scaling, legend and palette

import pya

LEGEND_HEIGHT = 28

# Scale the picture to the width given, smoothly
picture = pya.QImage(source)
if picture.isNull():
    raise RuntimeError(f"cannot read {source}")
if picture.width() != int(width):
    picture = picture.scaledToWidth(int(width), pya.Qt.SmoothTransformation)

# Add a strip below with one colour box and name for each entry, given as name=#rrggbb;...
entries = [entry.split("=") for entry in globals().get("legend", "").split(";") if entry]
if entries:
    framed = pya.QImage(picture.width(), picture.height() + LEGEND_HEIGHT, pya.QImage.Format_RGB32)
    framed.fill(pya.QColor(0, 0, 0))
    painter = pya.QPainter(framed)
    painter.drawImage(0, 0, picture)
    painter.setFont(pya.QFont("DejaVu Sans", 10))
    x = 12
    top = picture.height() + 7
    for name, colour in entries:
        painter.fillRect(x, top + 2, 22, 10, pya.QColor(colour))
        painter.setPen(pya.QColor(230, 230, 230))
        painter.drawText(x + 30, top + 12, name)
        x += 40 + painter.fontMetrics().horizontalAdvance(name) + 18
    painter.end()
    picture = framed

# Store with an 8-bit palette, which keeps the file small
small = picture.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.AvoidDither | pya.Qt.ThresholdDither)
if not small.save(target):
    raise RuntimeError(f"cannot write {target}")
print(f"Picture: {target}, {small.width()} x {small.height()} px")
