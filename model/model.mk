# Protocol models

MODEL_BUILD := $(BUILD)/model
MODEL_RUN := MODEL_BUILD=$(MODEL_BUILD) MODEL_LIMIT=300 MODEL_THREADS=2 sh model/run_model.sh
MESSAGES := model/protocol/messages.m
PIPELINE := model/protocol/pipeline.m
SWEEP := SWEEP_ONLY=true CURSORS=4 INSTRUMENTS=8 DEPTH=2 STALLERS=0 FILTERED=0 \
	WRITE_GAP=2 WRITE_FORCED=true OTHER_SPAN=1 MARGIN=15
UPDATE := PAYLOAD=true EVEN_ONLY=false STALLERS=0 FILTERED=0 OTHER_SPAN=1 OPS=1

.PHONY: model model-tool model-faults

# Install the model checker if missing
model-tool:
	@command -v rumur > /dev/null || apt-get install -y rumur || \
		(apt-get update && apt-get install -y rumur)
	@command -v rumur > /dev/null

model: model-tool
	@$(MODEL_RUN) messages $(MESSAGES) pass
	@$(MODEL_RUN) messages-control $(MESSAGES) pass CURSORS=1 INSTRUMENTS=2 CONTROL=true
	@$(MODEL_RUN) pipeline-guard $(PIPELINE) pass
	@$(MODEL_RUN) pipeline-update $(PIPELINE) pass $(UPDATE)
	@$(MODEL_RUN) pipeline-sweep $(PIPELINE) pass $(SWEEP)
	@echo "model: all runs passed"

# Plant one bug a run, each must give its counterexample
model-faults: model-tool
	@$(MODEL_RUN) fault-messages-guard $(MESSAGES) "overwritten log row read" GUARD=0
	@$(MODEL_RUN) fault-messages-start $(MESSAGES) "start not expected" CURSORS=1 INSTRUMENTS=2 CONTROL=true DROP_STALE_START=false
	@$(MODEL_RUN) fault-pipeline-guard $(PIPELINE) "overwritten log row read" GUARD=1
	@$(MODEL_RUN) fault-pipeline-cancel $(PIPELINE) "overwritten log row read" CANCEL_BEHIND=false
	@$(MODEL_RUN) fault-pipeline-sticky $(PIPELINE) "overwritten log row read" STICKY=false
	@$(MODEL_RUN) fault-pipeline-update $(PIPELINE) "in-order update lost by a replay" $(UPDATE) OOO_SNAPSHOT=true
	@$(MODEL_RUN) fault-pipeline-sweep $(PIPELINE) "replay pass ended beyond the log margin" $(SWEEP) SHARED_SWEEP=false
	@echo "model-faults: every planted fault was caught"
