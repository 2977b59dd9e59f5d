"""The full set of the RLS arithmetic runs is taken only with --full-rls (make rls-model-test)."""

import pytest


def pytest_addoption(parser):
    parser.addoption("--full-rls", action="store_true", help="run every seed of the RLS arithmetic tests")


def pytest_configure(config):
    config.addinivalue_line("markers", "full_rls: a further seed of the RLS arithmetic tests")


def pytest_collection_modifyitems(config, items):
    if config.getoption("--full-rls"):
        return
    kept = [item for item in items if item.get_closest_marker("full_rls") is None]
    if len(kept) != len(items):
        config.hook.pytest_deselected(items=[item for item in items if item not in kept])
        items[:] = kept
