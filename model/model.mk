MODEL_BUILD ?= build/model
MODEL_LIMIT ?= 300
MODEL_THREADS ?= 8

# fault numbers that each model must catch
MODEL_MESSAGE_FAULTS := 1 2 3 4 5 6 7 8
MODEL_PIPELINE_FAULTS := 1 3 4 6 7 8 9 10

.PHONY: model model-messages model-pipeline

model: model-messages model-pipeline

model-messages: model/ctx_messages.m model/run_model.sh
	MODEL_LIMIT=$(MODEL_LIMIT) MODEL_THREADS=$(MODEL_THREADS) \
	  model/run_model.sh $< $(MODEL_BUILD)/messages $(MODEL_MESSAGE_FAULTS)

model-pipeline: model/ctx_pipeline.m model/run_model.sh
	MODEL_LIMIT=$(MODEL_LIMIT) MODEL_THREADS=$(MODEL_THREADS) \
	  model/run_model.sh $< $(MODEL_BUILD)/pipeline $(MODEL_PIPELINE_FAULTS)
