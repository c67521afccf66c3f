# The fast view is written in a session that holds the slow corner's libraries instead of its own, as a
# mix-up of corners would leave it. Its arcs are then far slower than flat timing at FF, and the view
# check must fail there.
set session_corners {SS}
