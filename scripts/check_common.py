# -----------------------------------------------------------------------------
# check_common.py
# Input reading and Verilog tokens for the own checks
# -----------------------------------------------------------------------------
"""Helpers shared by the project's own check scripts.

A missing or unreadable input ends a check with exit code 2, so that it can
never pass or be skipped.
"""
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[().,;:\[\]{}=]|\S")


def fail_input(tool, message):
    print(f"{tool}: {message}", file=sys.stderr)
    sys.exit(2)


def read_text(tool, path, errors="strict"):
    try:
        return Path(path).read_text(errors=errors)
    except (OSError, UnicodeDecodeError) as error:
        fail_input(tool, f"cannot read {path}: {error}")


def verilog_statements(text):
    """Token lists of a netlist's statements, comments removed."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statement = []
    for token in TOKEN.findall(text):
        statement.append(token)
        if token == ";" or (token == "endmodule" and len(statement) == 1):
            yield statement
            statement = []
    if statement:
        yield statement
