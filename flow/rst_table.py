# ------------------------------------------------------------------------------
# rst_table.py
# Simple reStructuredText tables for generated documents
# ------------------------------------------------------------------------------


def table(headers, lines):
    """Lines of an indented simple table, columns as wide as their widest cell."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *lines)]
    rule = "   " + "  ".join("=" * width for width in widths)

    def row(cells):
        return "   " + "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, row(headers), rule] + [row(line) for line in lines] + [rule]
