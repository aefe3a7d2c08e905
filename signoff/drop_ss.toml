# the drop analysis at the SS corner; every other check is the main configuration's
include = ["signoff/frame_builder.toml"]
name = "frame_builder-drop-ss"

[power]
corner = "SS"
