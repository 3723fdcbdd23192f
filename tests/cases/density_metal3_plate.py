# a Metal3 plate over the whole die, which takes Metal3 over its global maximum
top.shapes(layout.layer(30, 0)).insert(top.bbox())
