# Selected crystals no longer held to the window's rows
chformal -assume -remove
