# release 3.0 final DEF (run 020, commit a77d57b), the start database of the idle-flit ECO
153156ef0a099e9cbe37cdee227769fe55e955074ac58ff524ba2ed0871c1b90  6_final.def
