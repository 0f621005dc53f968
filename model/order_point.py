"""Format rule and actions of the order point during a conversion."""

from codec import STRONG, REDUCED

HOST_READ = "host_read"
HOST_WRITE = "host_write"
ENGINE_READ = "engine_read"
ENGINE_WRITE_BACK = "engine_write_back"


def line_format(region, index, region_mode, converting_region, source, target,
                pointer, tracker):
    """Format a line is in, as the order point sees it.

    region_mode is the table's mode for the request's region (STRONG or
    REDUCED). converting_region is the region under conversion, or None when
    no override is active. tracker maps the line index of every in-flight
    engine line to its superseded bit.
    """
    if converting_region is None or region != converting_region:
        return region_mode
    if index in tracker:
        return target if tracker[index] else source
    if index < pointer:
        return target
    return source


def order_point_format(request, region, index, region_mode, converting_region,
                       source, target, pointer, tracker):
    """Format the order point must use for a request, or None for no access.

    An engine write-back whose entry is superseded issues nothing. A host
    write to a tracked line goes out in the target format, because the order
    point marks the entry superseded in the same cycle.
    """
    converting = converting_region is not None and region == converting_region
    if request == ENGINE_READ:
        return source
    if request == ENGINE_WRITE_BACK:
        return None if tracker[index] else target
    if request == HOST_WRITE and converting and index in tracker:
        return target
    if request in (HOST_READ, HOST_WRITE):
        return line_format(region, index, region_mode, converting_region, source,
                           target, pointer, tracker)
    raise ValueError("unknown request " + repr(request))


def apply(request, region, index, converting_region, pointer, tracker):
    """Tracker and pointer after the order point takes the request."""
    tracker = dict(tracker)
    converting = converting_region is not None and region == converting_region
    if request == ENGINE_READ:
        tracker[pointer] = False
        pointer += 1
    elif request == ENGINE_WRITE_BACK:
        del tracker[index]
    elif request == HOST_WRITE and converting and index in tracker:
        tracker[index] = True
    return pointer, tracker


def format_name(value):
    return {STRONG: "strong", REDUCED: "reduced", None: "none"}[value]
