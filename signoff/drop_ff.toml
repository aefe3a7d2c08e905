# the drop analysis at the FF corner; every other check is the main configuration's
include = ["signoff/frame_builder.toml"]
name = "frame_builder-drop-ff"

[power]
corner = "FF"
