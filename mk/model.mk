# Reference model, codec vectors and the ordering models

MODEL_BUILD := $(BUILD)/model

.PHONY: model vectors model-check

# Model-checks the conversion ordering. Needs rumur (Debian package rumur)
# and gcc, takes about eight minutes and is not part of CI.
model:
	sh model/murphi/check_models.sh $(MODEL_BUILD)/murphi

vectors:
	$(PYTHON) -B model/gen_vectors.py tests/cases

# The committed vectors must be what the model writes now.
model-check:
	$(PYTHON) -B model/proofs.py
	$(PYTHON) -B model/gen_vectors.py $(MODEL_BUILD)/vectors
	diff -q tests/cases/encode_vectors.txt $(MODEL_BUILD)/vectors/encode_vectors.txt
	diff -q tests/cases/decode_vectors.txt $(MODEL_BUILD)/vectors/decode_vectors.txt
