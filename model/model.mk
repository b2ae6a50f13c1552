# Murphi models of the link protocol and the stop pipeline

MODEL_RUN := MODEL_BUILD=build/model model/run.sh

.PHONY: model model-link model-stop

model: model-link model-stop

model-link:
	$(MODEL_RUN) link link_traffic pass
	$(MODEL_RUN) link link_limit2 pass RING_LIMIT=2 EJECT_LIMIT=2
	$(MODEL_RUN) link link_drain pass PACKETS=1 DRAIN=1
	$(MODEL_RUN) link link_drain_by_rows 'liveness property "traffic can finish" violated' PACKETS=1 DRAIN=1 DRAIN_CHECK=1
	$(MODEL_RUN) link link_bug_credit 'outstanding counts match the buffers' BUG=1
	$(MODEL_RUN) link link_bug_lock 'output channel held by one input channel' BUG=2

model-stop:
	$(MODEL_RUN) stop_pipeline stop_ring_inputs pass INJECT_PACKETS=0
	$(MODEL_RUN) stop_pipeline stop_injection pass LOCAL_PACKETS=1
	$(MODEL_RUN) stop_pipeline stop_long_injection 'stop holds flits and makes no progress' INPUT_LIMIT=1 LOCAL_PACKETS=0 EXPRESS_PACKETS=0
	$(MODEL_RUN) stop_pipeline stop_bug_lock 'output channel held by one input channel' INJECT_PACKETS=0 BUG=1
	$(MODEL_RUN) stop_pipeline stop_bug_route_table 'flit leaves on the wrong output' INJECT_PACKETS=0 BUG=2
	$(MODEL_RUN) stop_pipeline stop_bug_credit 'input credits match' INJECT_PACKETS=0 BUG=3
