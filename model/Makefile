# Protocol and pipeline models, checked with rumur

BUILD ?= ../build/model
export BUILD

CHECK = ./check.sh

RUNS = protocol protocol_rule5_broken protocol_long_r2 \
       protocol_no_store_check protocol_drain_out_of_order \
       pipeline pipeline_no_bypass pipeline_no_turn pipeline_no_match_bits

.PHONY: all $(RUNS)

all: $(RUNS)

protocol:
	$(CHECK) $@ protocol.m pass

# Holding register taken when the value arrives instead of at issue
protocol_rule5_broken:
	$(CHECK) $@ protocol.m "value arrives at a full holding register" \
	  's/^  RESERVE_AT_ARRIVAL : false;/  RESERVE_AT_ARRIVAL : true;/'

# Store data behind a value whose receive is younger than the store
protocol_long_r2:
	$(CHECK) $@ protocol.m "deadlock" \
	  's/^  LONG_R2 : false;/  LONG_R2 : true;/'

protocol_no_store_check:
	$(CHECK) $@ protocol.m "load reaches the L2 ahead of an older store" \
	  's/& !StoreMatch(pipe_hart, pipe.line) & !OlderWaiting/\& !OlderWaiting/'

protocol_drain_out_of_order:
	$(CHECK) $@ protocol.m "stores of a hart reach the L2 out of order" \
	  's/store\[e\].present & OldestOfHart(e) & !request_valid/store[e].present \& !request_valid/'

pipeline:
	$(CHECK) $@ pipeline.m pass

pipeline_no_bypass:
	$(CHECK) $@ pipeline.m "A1 reads a stale address register" \
	  's/if write & h = stage.flight.hart/if false \& h = stage.flight.hart/'

pipeline_no_turn:
	$(CHECK) $@ pipeline.m "the register port never passes one op over twice in a row" \
	  's/post_wins := turn;/post_wins := true;/'

pipeline_no_match_bits:
	$(CHECK) $@ pipeline.m "a waiting load matches every store of its hart and line" \
	  's/wait\[wait_count\].match\[e\] := IsLoad/wait[wait_count].match[e] := false \& IsLoad/'
