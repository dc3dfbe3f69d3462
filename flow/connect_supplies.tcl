# Buffers added by placement and repair come without supply connections until the rules are applied again.
global_connect
