# Steps that only the router's own commands serve, called from the flow by stage name

# Tracks follow the rows wherever the die's corner leaves the origin
proc hook_tracks {} {
    align_tracks
}
