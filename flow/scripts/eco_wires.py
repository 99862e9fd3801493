# Wire shapes of a routed net, for the functional ECO's scripts

import odb

# the wire encoding's opcodes (odb's dbWireCodec)
WOP_OPCODE_MASK = 0x1F
WOP_PATH, WOP_SHORT, WOP_JUNCTION = 0, 1, 2
WOP_VIA, WOP_TECH_VIA = 7, 8
WOP_VWIRE, WOP_RECT = 13, 14
WOP_X, WOP_Y = 4, 5


def via_boxes(via, x, y):
    for box in via.getBoxes():
        yield box.getTechLayer(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y


# The router's patches (RECT in DEF) are no part of a wire's paths, and odb's path
# iterator leaves them out: they are read here from the wire's encoding. A patch lies
# on the layer of the path that it ends, at offsets from that path's last point.
def wire_rects(wire):
    block = wire.getBlock()
    tech = block.getDataBase().getTech()
    layers = {layer.getId(): layer for layer in tech.getLayers()}
    tech_vias = {via.getId(): via for via in tech.getVias()}
    block_vias = {via.getId(): via for via in block.getVias()}
    rects = []
    layer = None
    x = y = None
    index = 0
    length = wire.length()
    while index < length:
        opcode = wire.getOpcode(index) & WOP_OPCODE_MASK
        data = wire.getData(index)
        if opcode in (WOP_PATH, WOP_SHORT, WOP_VWIRE):
            layer = layers[data]
        elif opcode == WOP_JUNCTION:
            layer = None
        elif opcode == WOP_X:
            x = data
        elif opcode == WOP_Y:
            y = data
        elif opcode == WOP_TECH_VIA:
            layer = tech_vias[data].getTopLayer()
        elif opcode == WOP_VIA:
            layer = block_vias[data].getTopLayer()
        elif opcode == WOP_RECT:
            if layer is None or x is None or y is None or index + 3 >= length:
                raise ValueError(f"a patch of {wire.getNet().getName()} has no layer or point before it")
            dx0, dy0, dx1, dy1 = data, wire.getData(index + 1), wire.getData(index + 2), wire.getData(index + 3)
            rects.append((layer, x + dx0, y + dy0, x + dx1, y + dy1))
            index += 3
        index += 1
    return rects


# Each shape as (layer, x0, y0, x1, y1): a via as the boxes of its layers, and the
# router's patches as well
def wire_shapes(wire):
    shapes = []
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                outline = via.getBBox()
                shapes += via_boxes(via, shape.xMin() - outline.xMin(), shape.yMin() - outline.yMin())
            else:
                shapes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes + wire_rects(wire)


def shape_key(shape):
    layer, x0, y0, x1, y1 = shape
    return (layer.getName(), x0, y0, x1, y1)
