# Protocol models, run outside CI

.PHONY: model
model:
	bash model/run.sh
