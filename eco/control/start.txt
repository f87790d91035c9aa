# Start and result of the CONTROL change (doc/eco.rst). The start is release 1.3's routed layout,
# the frozen design built by make from this checkout at four threads; its DEF must match run 12's.
# The result's DEF is release 1.4's, as make rebuilds it from its commit a21ea7e; run 13's own DEF was not
# kept, and the views that run 13 committed equal the rebuilds' byte for byte.
threads 4
start_def_sha256 37a49fa331bb60d29b289889bb792dbad7e79cea0485e80c4c1c9da6495d024d
final_def_sha256 d4445b1ac70d6751205e7f2f45f35bd9050cf1347edac8785e6001ff04c9053b
