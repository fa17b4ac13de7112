# Protocol and pipeline models, checked with rumur

BUILD ?= ../build/model
export BUILD

CHECK = ./check.sh

RUNS = protocol protocol_rule5_broken protocol_long_r2 protocol_r2_stores_both \
       protocol_hold_stops_register_ops protocol_slot_rule_broken \
       protocol_no_store_check protocol_drain_out_of_order \
       pipeline pipeline_no_bypass pipeline_no_turn pipeline_no_hold_turn \
       pipeline_post_writes_twice pipeline_no_match_bits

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

# The same on both harts, where the stores fill the store buffer
protocol_r2_stores_both:
	$(CHECK) $@ protocol.m "deadlock" \
	  's/^  part\[0\].program := STORE_REGISTER_OPS;/  part[0].program := REVIEW_R2_STORES;/'

# A held memory path that also stops register ops
protocol_hold_stops_register_ops:
	$(CHECK) $@ protocol.m "deadlock" \
	  's/^  HOLD_STOPS_REGISTER_OPS : false;/  HOLD_STOPS_REGISTER_OPS : true;/'

# A load that waits for a slot ahead of the store whose data op frees it
protocol_slot_rule_broken:
	$(CHECK) $@ protocol.m "deadlock" \
	  's/^  SLOT_RULE_BROKEN : false;/  SLOT_RULE_BROKEN : true;/'

protocol_no_store_check:
	$(CHECK) $@ protocol.m "load reaches the L2 ahead of an older store" \
	  's/& !StoreMatch(a2.hart, a2.op.line) & !OlderWaiting/\& !OlderWaiting/'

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
	  's/memory_valid := m_found & .*;/memory_valid := m_found;/;s/register_valid := w_found & .*;/register_valid := w_found \& !conflict;/'

# The turn alone, without the register op's win in the cycle after a hold
pipeline_no_hold_turn:
	$(CHECK) $@ pipeline.m "the register port never passes one op over twice in a row" \
	  's/(!turn | hold_q)/!turn/;s/turn & !hold_q)/turn)/'

# A held post-increment op that writes its base again
pipeline_post_writes_twice:
	$(CHECK) $@ pipeline.m "two writes on the register port" \
	  's/& IsPost(a1_m.flight.op.kind) & m_first then/\& IsPost(a1_m.flight.op.kind) then/'

pipeline_no_match_bits:
	$(CHECK) $@ pipeline.m "a waiting load matches every store of its hart and line" \
	  's/wait\[wait_count\].match\[e\] := IsLoad/wait[wait_count].match[e] := false \& IsLoad/'
