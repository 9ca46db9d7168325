"""Balchik-PAU reference model."""

import importlib

_MODULES = ("model.pau_model", "model.workload")


# Names resolve on first use, so that python3 -m model.pau_model does not run a
# module that the package has already imported.
def __getattr__(name):
    for module_name in _MODULES:
        module = importlib.import_module(module_name)
        if hasattr(module, name):
            return getattr(module, name)
    raise AttributeError(f"module 'model' has no attribute '{name}'")
