# Murphi models of the message protocol and the bank pipeline

BUILD ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300
export THREADS TIME_LIMIT

RUN := sh run.sh

.PHONY: all protocol pipeline model-faults clean
.PHONY: protocol-line protocol-pair protocol-set pipeline-sets pipeline-drain

all: protocol pipeline

protocol: protocol-line protocol-pair protocol-set

# One line, three cores in two quadrants
protocol-line:
	$(RUN) $@ protocol.m pass $(BUILD) CORE_COUNT=3 ADDRESS_COUNT=1 ACTIVE_LIMIT=3 \
	  -drop "two addresses" -drop "three addresses"

# Two lines, two cores, two requests in flight
protocol-pair:
	$(RUN) $@ protocol.m pass $(BUILD) CORE_COUNT=2 ADDRESS_COUNT=2 ACTIVE_LIMIT=2 \
	  -drop "three cores" -drop "three addresses"

# Three lines in the two-way set, one request in flight
protocol-set:
	$(RUN) $@ protocol.m pass $(BUILD) CORE_COUNT=2 ADDRESS_COUNT=3 ACTIVE_LIMIT=1 \
	  -drop "three cores"

pipeline: pipeline-sets pipeline-drain

# Two sets in the bank that holds entries
pipeline-sets:
	$(RUN) $@ pipeline.m pass $(BUILD)

# One set, two credits and the drain check
pipeline-drain:
	$(RUN) $@ pipeline.m pass $(BUILD) SET_COUNT=1 MESH_CREDITS=2 CHECK_DRAIN=true

# Seeded faults: each run must end in the named counterexample. One
# thread keeps the search order, and so the first error, repeatable. The
# cover points are removed because the checker skips the progress proof
# while any of them is unreached.
FAULT_LINE := CORE_COUNT=3 ADDRESS_COUNT=1 ACTIVE_LIMIT=3 -nocover

model-faults: export THREADS = 1
model-faults:
	$(RUN) fault-unblock-first protocol.m "overtakes a completion" $(BUILD) $(FAULT_LINE) FAULT=1
	$(RUN) fault-unsent-messages protocol.m "single writer" $(BUILD) $(FAULT_LINE) FAULT=2
	$(RUN) fault-second-owner protocol.m "single owner" $(BUILD) $(FAULT_LINE) FAULT=3
	$(RUN) fault-lost-acknowledgment protocol.m "every request completes" $(BUILD) $(FAULT_LINE) FAULT=4
	$(RUN) fault-mesh-reorders protocol.m "unexpected" $(BUILD) $(FAULT_LINE) FAULT=5
	$(RUN) fault-grant-from-memory protocol.m "stale data" $(BUILD) $(FAULT_LINE) FAULT=6
	$(RUN) rule-inv-held protocol.m "every request completes" $(BUILD) $(FAULT_LINE) CORE_RULES=1
	$(RUN) rule-load-only protocol.m "unexpected Fwd" $(BUILD) $(FAULT_LINE) CORE_RULES=2
	$(RUN) fault-gap-three pipeline.m "read and written on one edge" $(BUILD) -nocover FAULT=1 SET_COUNT=1
	$(RUN) fault-bypass-any-set pipeline.m "latest update of its set" $(BUILD) -nocover FAULT=2
	$(RUN) fault-no-result-slots pipeline.m "result buffer overflow" $(BUILD) -nocover FAULT=3 RESULT_DEPTH=1 SET_COUNT=1
	$(RUN) fault-wait-limit pipeline.m "starves" $(BUILD) -nocover WAIT_LIMIT=1 SET_COUNT=1
	$(RUN) fault-counted-twice pipeline.m "pipeline drains" $(BUILD) -nocover FAULT=5 \
	  SET_COUNT=1 MESH_CREDITS=2 CHECK_DRAIN=true

clean:
	rm -rf $(BUILD)
