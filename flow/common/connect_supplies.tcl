# Buffers that placement and repair add have no supply connections until global_connect runs again
global_connect
