"""Write a GDS again without the time of writing in its library and structure records."""

import pya

layout = pya.Layout()
layout.read(source)  # noqa: F821, set by -rd
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)  # noqa: F821
