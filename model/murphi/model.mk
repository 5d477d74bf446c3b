# protocol models, each verifier under its own time limit
MODEL_TARGETS += murphi-models

.PHONY: murphi-models
murphi-models:
	model/murphi/run
